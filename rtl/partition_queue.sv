module partition_queue
  import operand_store_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // tail
  input  logic                               load,
  input  logic                               push,
  input  logic                               in_write,
  input  logic [LANES-1:0]                   in_lane_mask,
  input  logic [LANES*LOCAL_BANK_BITS-1:0]   in_bank,
  input  logic [LANES*ROW_BITS-1:0]          in_row,
  input  logic [LANES*WORD_BITS-1:0]         in_wdata,

  // head
  input  logic                               pop,
  output logic                               empty,
  output logic                               full,
  output logic                               head_write,
  output logic [LANES-1:0]                   head_lane_mask,
  output logic [LANES*LOCAL_BANK_BITS-1:0]   head_bank,
  output logic [LANES*ROW_BITS-1:0]          head_row,
  output logic [LANES*WORD_BITS-1:0]         head_wdata
);

  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0]              head;
  logic [POINTER_BITS-1:0]              tail;
  logic [COUNT_BITS-1:0]                count;
  logic [COUNT_BITS-1:0]                count_next;
  logic [COUNT_BITS-1:0]                count_up;
  logic [COUNT_BITS-1:0]                count_down;

  logic                                 entry_write [DEPTH];
  logic [LANES-1:0]                     entry_lane_mask [DEPTH];
  logic [LOCAL_BANK_BITS-1:0]           entry_bank [DEPTH][LANES];
  logic [ROW_BITS-1:0]                  entry_row [DEPTH][LANES];
  logic [WORD_BITS-1:0]                 entry_wdata [DEPTH][LANES];

  // pointers and count
  // push and pop arrive late, from the replay loop and the stall round trip, so they only
  // select between counts prepared from the registered one.
  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;
  assign count_next = push == pop ? count : (push ? count_up : count_down);
  assign empty = count == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      full <= 1'b0;
    end else begin
      if (pop) begin
        head <= head == LAST ? '0 : head + 1'b1;
      end
      if (push) begin
        tail <= tail == LAST ? '0 : tail + 1'b1;
      end
      count <= count_next;
      full <= push == pop ? full : push & (count == COUNT_BITS'(DEPTH - 1));
    end
  end

  // entries
  // The tail entry is written whenever a request arrives, also when it goes straight to the
  // service register, to keep the service-register timing off the entry clock gates. The
  // tail entry is free then, because no request arrives while the queue is full.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_load;
    logic header_clk;

    assign entry_load = load & (tail == POINTER_BITS'(entry));

    clock_gate u_header_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    logic                stored_write;
    logic [LANES-1:0]    stored_lane_mask;

    always_ff @(posedge header_clk) begin
      stored_write <= in_write;
      stored_lane_mask <= in_lane_mask;
    end

    assign entry_write[entry] = stored_write;
    assign entry_lane_mask[entry] = stored_lane_mask;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic                        lane_clk;
      logic [LOCAL_BANK_BITS-1:0]  stored_bank;
      logic [ROW_BITS-1:0]         stored_row;
      logic [WORD_BITS-1:0]        stored_wdata;

      clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        stored_bank <= in_bank[lane*LOCAL_BANK_BITS +: LOCAL_BANK_BITS];
        stored_row <= in_row[lane*ROW_BITS +: ROW_BITS];
        stored_wdata <= in_wdata[lane*WORD_BITS +: WORD_BITS];
      end

      assign entry_bank[entry][lane] = stored_bank;
      assign entry_row[entry][lane] = stored_row;
      assign entry_wdata[entry][lane] = stored_wdata;
    end
  end

  // head
  assign head_write = entry_write[head];
  assign head_lane_mask = entry_lane_mask[head];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_head
    assign head_bank[lane*LOCAL_BANK_BITS +: LOCAL_BANK_BITS] = entry_bank[head][lane];
    assign head_row[lane*ROW_BITS +: ROW_BITS] = entry_row[head][lane];
    assign head_wdata[lane*WORD_BITS +: WORD_BITS] = entry_wdata[head][lane];
  end

  // checks
  // The checks start once reset has been seen at an edge, because the state is arbitrary until then. The flag
  // drives only the checks, so synthesis removes it.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && !pop && count == COUNT_BITS'(DEPTH)));
      assert (!(pop && empty));
      assert (!(load && full));
      assert (full == (count == COUNT_BITS'(DEPTH)));
    end
  end

endmodule

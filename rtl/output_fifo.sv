module output_fifo
  import operand_store_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH + 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // entry of the request in service
  input  logic                          reserve,
  input  logic                          advance,
  output logic [$clog2(DEPTH)-1:0]      tail,
  output logic                          full,

  // read data, one edge after the grant
  input  logic                          fill_valid,
  input  logic [$clog2(DEPTH)-1:0]      fill_entry,
  input  logic                          fill_first,
  input  logic                          fill_last,
  input  logic [LANES-1:0]              fill_lanes,
  input  logic [LANES*WORD_BITS-1:0]    fill_data,

  // head
  input  logic                          pop,
  output logic                          head_valid,
  output logic [LANES*WORD_BITS-1:0]    head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0]    head;
  logic [POINTER_BITS-1:0]    head_plus;
  logic [POINTER_BITS-1:0]    head_next;
  logic [COUNT_BITS-1:0]      count;
  logic [DEPTH-1:0]           complete;
  logic [DEPTH-1:0]           complete_next;
  logic [DEPTH-1:0]           complete_filled;
  logic                       head_complete;
  logic                       head_plus_complete;
  logic [LANES-1:0]           lane_valid [DEPTH];
  logic [LANES-1:0]           lane_valid_next [DEPTH];
  logic [LANES-1:0]           head_select [DEPTH];
  logic [WORD_BITS-1:0]       entry_data [DEPTH][LANES];

  // pointers and count
  // The count includes the entry of the request in service from its first issue on, while
  // the tail moves on only after its last issue, so that every fill of one request goes to
  // the tail entry.
  assign head_plus = head == LAST ? '0 : head + 1'b1;
  assign head_next = pop ? head_plus : head;
  assign full = count == COUNT_BITS'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head_next;
      if (advance) begin
        tail <= tail == LAST ? '0 : tail + 1'b1;
      end
      count <= count + COUNT_BITS'(reserve) - COUNT_BITS'(pop);
    end
  end

  // entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_fill;

    assign entry_fill = fill_valid & (fill_entry == POINTER_BITS'(entry));
    assign complete_filled[entry] = complete[entry] | (entry_fill & fill_last);
    assign complete_next[entry] = (complete[entry] & ~(pop & (head == POINTER_BITS'(entry)))) | (entry_fill & fill_last);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        complete[entry] <= 1'b0;
      end else begin
        complete[entry] <= complete_next[entry];
      end
    end

    always_comb begin
      lane_valid_next[entry] = lane_valid[entry];
      if (entry_fill) begin
        lane_valid_next[entry] = fill_first ? fill_lanes : lane_valid[entry] | fill_lanes;
      end
    end

    always_ff @(posedge clk) begin
      lane_valid[entry] <= lane_valid_next[entry];
      head_select[entry] <= pop ? lane_valid_next[entry] & {LANES{head_plus == POINTER_BITS'(entry)}} : lane_valid_next[entry] & {LANES{head == POINTER_BITS'(entry)}};
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic                  lane_clk;
      logic [WORD_BITS-1:0]  stored_data;

      clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (entry_fill & fill_lanes[lane]),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        stored_data <= fill_data[lane*WORD_BITS +: WORD_BITS];
      end

      assign entry_data[entry][lane] = stored_data;
    end
  end

  // head valid
  // rsp_pop is a round trip through the merge, so it only selects between the two candidates.
  assign head_complete = complete_filled[head];
  assign head_plus_complete = complete_filled[head_plus];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= pop ? head_plus_complete : head_complete;
    end
  end

  // head data
  // The head pointer and the lane-valid bits are decoded into a registered select per entry and
  // lane, so the 1,024 output bits are one AND-OR away from flops.
  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        head_data[lane*WORD_BITS +: WORD_BITS] = head_data[lane*WORD_BITS +: WORD_BITS] | (entry_data[entry][lane] & {WORD_BITS{head_select[entry][lane]}});
      end
    end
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
      assert (!(pop && !head_valid));
      assert (head_valid == complete[head]);
      assert (!head_valid || head_select[head] == lane_valid[head]);
      assert (!(reserve && full));
      assert (int'(count) <= DEPTH);
      assert (!(fill_valid && fill_last && complete[fill_entry]));
    end
  end

endmodule

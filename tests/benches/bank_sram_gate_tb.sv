module bank_sram_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 4000;
  localparam real PERIOD = 1.0;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        chip_enable = 1'b0;
  logic        write_enable = 1'b0;
  logic [7:0]  address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;

  bank_sram dut (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL sram_gate: %s at %0.3f ns", message, $realtime);
    $error("%s", message);
    if (errors >= 8) begin
      $finish;
    end
  endtask

  always #(PERIOD / 2.0) clk = ~clk;

  // rising edges of the macro's clock pin
  int macro_edges = 0;

  always @(posedge dut.u_macro.clk) begin
    macro_edges++;
  end

  logic [63:0] state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [63:0] next_random();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  // The inputs change 50 ps after the rising edge, as from the flops that drive them, so they also change while
  // the clock is high, where a gate without its latch would pass a short pulse.
  logic [63:0] memory [256];
  bit written [256];
  int enabled_cycles = 0;
  int idle_cycles = 0;
  int reads_checked = 0;

  initial begin
    logic [63:0] noise;
    bit clocked;
    logic [63:0] held_data;
    int edges_before;

    for (int word = 0; word < 256; word++) begin
      written[word] = 1'b0;
    end
    held_data = 'x;
    @(posedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(0.05);
      noise = next_random();
      scan_en = cycle >= CYCLES - 200 && noise[40];
      chip_enable = noise[3:0] < 4'd6;
      write_enable = noise[4];
      address = {4'h0, noise[8:5]} ^ {noise[10:9], 6'h0};
      write_data = {noise[31:0], noise[63:32]} ^ 64'h0F0F_3C3C_5A5A_9696;
      clocked = chip_enable | scan_en;
      if (clocked) begin
        enabled_cycles++;
      end else begin
        idle_cycles++;
      end
      edges_before = macro_edges;

      @(posedge clk);
      #(0.01);
      if (macro_edges - edges_before != (clocked ? 1 : 0)) begin
        fail($sformatf("cycle %0d: %0d macro clock edges with chip enable %b and scan enable %b", cycle,
                       macro_edges - edges_before, chip_enable, scan_en));
      end

      // an access puts the old word on read_data, and an idle cycle keeps it
      if (chip_enable) begin
        if (written[address]) begin
          reads_checked++;
          if (read_data !== memory[address]) begin
            fail($sformatf("cycle %0d: address %02h reads %h, expected %h", cycle, address, read_data,
                           memory[address]));
          end
        end
        if (write_enable) begin
          memory[address] = write_data;
          written[address] = 1'b1;
        end
      end else if (read_data !== held_data) begin
        fail($sformatf("cycle %0d: read data changed in an idle cycle", cycle));
      end
      held_data = read_data;
    end

    $display("sram_gate: %0d checks, %0d clocked and %0d idle cycles, %0d reads", CYCLES, enabled_cycles,
             idle_cycles, reads_checked);
    if (errors == 0 && idle_cycles > 0 && reads_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL sram_gate: %0d errors", errors);
    end
    $finish;
  end

endmodule

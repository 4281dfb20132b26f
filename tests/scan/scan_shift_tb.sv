`timescale 1ns/10ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 4;
`endif
  localparam int CYCLES = 2048;
  localparam int MIN_COMPARED = 256;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  // shift mode with both clocks at 10 ns in phase, every other input left open
`ifdef SCAN_TOP
  dogwood_dfe dut (
    .core_clk   (clock),
    .cfg_clk    (clock),
    .core_rst_n (1'b1),
    .cfg_rst_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  butterfly_partition dut (
    .core_clk  (clock),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  always #5 clock = ~clock;

  int expected_length [CHAINS];
  int expected_inverting [CHAINS];
  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];

  task automatic read_expected();
    string path;
    int file;
    int chain;
    int length;
    int inverting;
    int listed;

    if (!$value$plusargs("expected=%s", path)) begin
      $fatal(1, "scan: no +expected=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open %s", path);
    end
    listed = 0;
    foreach (expected_length[index]) begin
      expected_length[index] = -2;
    end
    while ($fscanf(file, "%d %d %d", chain, length, inverting) == 3) begin
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan: %s lists chain %0d of %0d", path, chain, CHAINS);
      end
      expected_length[chain] = length;
      expected_inverting[chain] = inverting;
      listed++;
    end
    $fclose(file);
    if (listed != CHAINS) begin
      $fatal(1, "scan: %s lists %0d chains, not %0d", path, listed, CHAINS);
    end
  endtask

  // the delay at which the output repeats the input, or its complement, over every cycle after it
  function automatic int chain_length(int chain, output logic inverting);
    logic [CYCLES-1:0] mask;
    logic [CYCLES-1:0] difference;

    for (int length = 0; length <= CYCLES - MIN_COMPARED; length++) begin
      mask = {CYCLES{1'b1}} >> length;
      difference = ((seen[chain] >> length) ^ sent[chain]) & mask;
      if (!$isunknown(difference) && (difference == '0 || difference == mask)) begin
        inverting = difference[0];
        return length;
      end
    end
    inverting = 1'bx;
    return -1;
  endfunction

  function automatic int unknown_cycles(int chain);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (!$isunknown(seen[chain][cycle])) begin
        return cycle;
      end
    end
    return CYCLES;
  endfunction

  initial begin
    int length;
    logic inverting;
    int passed;
    int failed;

    read_expected();

    // random bits in at the falling edge, the output read once they have settled
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1, 0);
        sent[chain][cycle] = scan_in[chain];
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain, inverting);
      if (length < 0) begin
        $error("scan: chain %0d does not follow its input in %0d cycles", chain, CYCLES);
        failed++;
      end else if (expected_length[chain] < 0) begin
        $error("scan: chain %0d length %0d %s, but the netlist trace gave no length", chain, length,
               inverting ? "inverting" : "non-inverting");
        failed++;
      end else if (length != expected_length[chain] || inverting != expected_inverting[chain]) begin
        $error("scan: chain %0d length %0d %s, expected %0d %s", chain, length,
               inverting ? "inverting" : "non-inverting", expected_length[chain],
               expected_inverting[chain] == 1 ? "inverting" : "non-inverting");
        failed++;
      end else begin
        $display("scan: chain %0d length %0d %s, unknown for %0d cycles, as traced", chain, length,
                 inverting ? "inverting" : "non-inverting", unknown_cycles(chain));
        passed++;
      end
    end

    $display("scan: %0d chains, %0d pass, %0d fail, %0d cycles at 10 ns", CHAINS, passed, failed, CYCLES);
    if (failed != 0) begin
      $fatal(1, "scan: %0d chains fail", failed);
    end
    $finish;
  end

endmodule

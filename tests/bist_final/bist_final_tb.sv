`timescale 1ns/1ps

module bist_final_tb;

  import dogwood_tb_pkg::*;

  localparam int PARTITIONS = 8;
  localparam int MACROS = 6;
  localparam logic [31:0] ALL_PASSED = 32'h0000_3f03;
  localparam int REPORT_LIMIT = 10;

  dogwood_tb bench ();

  // read addresses in flight, answered in order
  logic [15:0] pending_reads [$];
  logic [15:0] read_address;
  logic [31:0] done_status [PARTITIONS];
  bit done [PARTITIONS];
  int status_reads = 0;
  int unknown_reads = 0;
  int unmatched_responses = 0;

  function automatic int status_partition(input logic [15:0] address);
    for (int p = 0; p < PARTITIONS; p++)
      if ((address & 16'hfffc) == partition_address(p, BIST_STATUS)) return p;
    return -1;
  endfunction

  // AXI4-Lite transfers as the slave sees them at the cfg_clk edge
  always @(posedge bench.cfg_clk) begin
    int p;

    if (bench.cfg_rst_n !== 1'b1) begin
      pending_reads.delete();
    end else begin
      if (bench.axi_rvalid === 1'b1 && bench.axi_rready === 1'b1) begin
        if (pending_reads.size() == 0) begin
          unmatched_responses++;
        end else begin
          read_address = pending_reads.pop_front();
          p = status_partition(read_address);
          if (p >= 0) begin
            status_reads++;
            if ($isunknown(bench.axi_rdata) || $isunknown(bench.axi_rresp)) begin
              unknown_reads++;
              if (unknown_reads <= REPORT_LIMIT)
                $display("bist status: partition %0d BIST_STATUS %b response %b has unknown bits, cycle %0d", p,
                         bench.axi_rdata, bench.axi_rresp, bench.cycle);
            end
            if (!done[p] && bench.axi_rdata[0] === 1'b1) begin
              done[p] = 1;
              done_status[p] = bench.axi_rdata;
            end
          end
        end
      end
      if (bench.axi_arvalid === 1'b1 && bench.axi_arready === 1'b1) pending_reads.push_back(bench.axi_araddr);
    end
  end

  // summary line, read by the make target
  final begin
    int partitions_done;
    int macros_passed;
    bit passed;

    partitions_done = 0;
    macros_passed = 0;
    passed = (unknown_reads == 0 && unmatched_responses == 0);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!done[p]) begin
        $display("bist status: partition %0d never read as done", p);
        passed = 0;
      end else begin
        partitions_done++;
        for (int m = 0; m < MACROS; m++) macros_passed += int'(done_status[p][8 + m] === 1'b1);
        if (done_status[p] !== ALL_PASSED) begin
          $display("bist status: partition %0d done with BIST_STATUS %08h, expected %08h", p, done_status[p], ALL_PASSED);
          passed = 0;
        end
      end
    end
    $display("bist status: %s, %0d of %0d partitions done, %0d of %0d macros passed, %0d reads of BIST_STATUS, %0d with unknown bits, %0d responses without a request",
             passed ? "PASS" : "FAIL", partitions_done, PARTITIONS, macros_passed, PARTITIONS * MACROS, status_reads,
             unknown_reads, unmatched_responses);
  end

endmodule

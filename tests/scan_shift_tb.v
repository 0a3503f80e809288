`timescale 1ns / 1ps

// Scan shift through every chain of the ats_checker netlist in shift mode
module scan_shift_tb;

  localparam CHAINS = 8;
  localparam MAX_LENGTH = 4096;
  localparam SEGMENTS = 5;
  localparam REPORT_LIMIT = 5;

  // 100 MHz shift clock
  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  ats_checker dut (
    .clk                      (clk),
    .rst_n                    (1'b1),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in),
    .scan_out                 (scan_out),
    .tl_rx_valid              (1'b0),
    .tl_rx_ready              (),
    .tl_rx_hdr                (128'd0),
    .tl_rx_prefix             (32'd0),
    .tl_rx_prefix_valid       (1'b0),
    .tl_rx_handle             (12'd0),
    .tl_tx_valid              (),
    .tl_tx_ready              (1'b0),
    .tl_tx_hdr                (),
    .tl_tx_prefix             (),
    .tl_tx_prefix_valid       (),
    .tl_tx_data               (),
    .mmu_eg_valid             (),
    .mmu_eg_ready             (1'b0),
    .mmu_eg_hdr               (),
    .mmu_eg_prefix            (),
    .mmu_eg_prefix_valid      (),
    .mmu_eg_handle            (),
    .mmu_eg_ur                (),
    .mmu_desc_valid           (1'b0),
    .mmu_desc_ready           (),
    .mmu_desc                 (128'd0),
    .mmu_done_valid           (),
    .mmu_done_ready           (1'b0),
    .mmu_done_id              (),
    .mmu_done_status          (),
    .mmu_fill_req_valid       (),
    .mmu_fill_req_ready       (1'b0),
    .mmu_fill_req_tag         (),
    .mmu_fill_req_rid         (),
    .mmu_fill_req_pasid_valid (),
    .mmu_fill_req_pasid       (),
    .mmu_fill_req_region      (),
    .mmu_fill_rsp_valid       (1'b0),
    .mmu_fill_rsp_ready       (),
    .mmu_fill_rsp_tag         (3'd0),
    .mmu_fill_rsp_rid         (16'd0),
    .mmu_fill_rsp_pasid_valid (1'b0),
    .mmu_fill_rsp_pasid       (20'd0),
    .mmu_fill_rsp_region      (31'd0),
    .mmu_fill_rsp_perm        (64'd0),
    .mmu_fill_rsp_poison      (1'b0),
    .reg_req                  (1'b0),
    .reg_ack                  (),
    .reg_write                (1'b0),
    .reg_addr                 (6'd0),
    .reg_wdata                (32'd0),
    .reg_rdata                ()
  );

  // Chain lengths and inversion, from the netlist's chain list
  integer length [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer longest;
  integer segment;
  integer cycles;

  reg [CHAINS-1:0] stimulus [0:SEGMENTS*MAX_LENGTH-1];
  reg [31:0] lfsr [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer failed;
  integer chain;
  integer cycle;
  integer offset;
  reg expected;
  reg [8*16-1:0] name;

  initial begin
    failed = 0;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("no length given for chain %0d", chain);
        failed = 1;
      end
      $sformat(name, "inverted%0d=%%d", chain);
      if (!$value$plusargs(name, inverted[chain])) begin
        $display("no inversion given for chain %0d", chain);
        failed = 1;
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("chain %0d: length %0d is out of range", chain, length[chain]);
        failed = 1;
      end
      if (length[chain] > longest) longest = length[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    if (failed) begin
      $error("SCAN FAIL: the chain list is incomplete");
      $finish;
    end

    // Stimulus: alternating bits, a walking one, a walking zero, then two
    // segments of pseudo-random bits that differ between chains. Each
    // segment is as long as the longest chain.
    segment = longest;
    cycles = SEGMENTS * segment;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      offset = cycle % segment;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        case (cycle / segment)
          0: stimulus[cycle][chain] = offset[0] ^ chain[0];
          1: stimulus[cycle][chain] = (offset == chain);
          2: stimulus[cycle][chain] = (offset != chain);
          default: begin
            stimulus[cycle][chain] = lfsr[chain][0];
            lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'd0);
          end
        endcase
      end
    end

    // Drive scan_in and sample scan_out on the falling edge. The bit driven
    // before rising edge k leaves a chain of length L in the sample taken
    // before edge k + L.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = stimulus[cycle - length[chain]][chain] ^ inverted[chain][0];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (mismatches[chain] <= REPORT_LIMIT)
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      scan_in = stimulus[cycle];
    end

    // Results by chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0s, %0d bits compared, %0d mismatches", chain, length[chain],
               inverted[chain] ? "inverting" : "not inverting", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < (SEGMENTS - 1) * segment) failed = 1;
    end
    if (failed) $error("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

endmodule

// Scan shift bench

`timescale 1ns/1ps

module scan_shift_bench #(
  parameter int CHAINS = 10
) (
  output logic              clock,
  output logic              scan_enable,
  output logic [CHAINS-1:0] scan_input,
  input  logic [CHAINS-1:0] scan_output
);

  localparam int MAX_CYCLES = 16384;
  localparam int PAYLOAD_BITS = 256;
  localparam int RESUME_BITS = 32;

  // Use the shift clock of the constraints, 10 ns
  localparam time HALF_PERIOD = 5ns;

  logic [15:0]       expected [2*CHAINS];
  bit   [CHAINS-1:0] sent [MAX_CYCLES];
  bit   [CHAINS-1:0] received [MAX_CYCLES];
  bit   [31:0]       random_state [CHAINS];

  int longest;
  int flush_cycles;
  int marker_cycle;
  int capture_cycle;
  int total_cycles;
  int failed_chains;
  string expect_file;

  initial begin
    clock = 1'b0;
    forever #HALF_PERIOD clock = ~clock;
  end

  // Give the next pseudo-random bit of a chain
  function automatic bit next_bit(int chain);
    bit [31:0] state;
    state = random_state[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[chain] = state;
    return state[0];
  endfunction

  // Run one cycle: sample scan_out before the rising edge, then drive the bits for that edge
  task automatic shift_cycle(int cycle, bit [CHAINS-1:0] bits, bit enable);
    @(negedge clock);
    received[cycle] = scan_output;
    sent[cycle] = bits;
    scan_input = bits;
    scan_enable = enable;
  endtask

  // Check one chain against its expected length and inversion
  // After L rising edges a bit driven at cycle n is at scan_out, so received[n + L] must equal
  // sent[n] xor the inversion of the chain.
  function automatic bit check_chain(int chain);
    int length;
    int inversion;
    int measured_length;
    bit measured_inversion;
    int errors;
    int first_error;
    int captured;
    int resume_errors;

    length = expected[2*chain];
    inversion = expected[2*chain+1];
    if (inversion > 1) begin
      $display("scan: chain %2d: FAIL, the trace gave no inversion", chain);
      return 1'b0;
    end

    // Measure the length from the arrival of the marker
    measured_inversion = received[marker_cycle][chain];
    measured_length = -1;
    for (int cycle = marker_cycle; cycle < capture_cycle; cycle++) begin
      if (received[cycle][chain] != measured_inversion) begin
        measured_length = cycle - marker_cycle;
        break;
      end
    end

    // Compare every payload bit at the expected length
    errors = 0;
    first_error = -1;
    for (int cycle = marker_cycle; cycle <= marker_cycle + PAYLOAD_BITS; cycle++) begin
      if (received[cycle+length][chain] != (sent[cycle][chain] ^ inversion)) begin
        errors++;
        if (first_error < 0)
          first_error = cycle - marker_cycle;
      end
    end

    // Count the bits that the capture cycle changed, then check that shifting resumed
    captured = 0;
    for (int cycle = capture_cycle + 1; cycle <= capture_cycle + length; cycle++)
      if (received[cycle][chain] != (sent[cycle-length][chain] ^ inversion))
        captured++;
    resume_errors = 0;
    for (int cycle = capture_cycle + length + 1; cycle <= capture_cycle + length + RESUME_BITS; cycle++)
      if (received[cycle][chain] != (sent[cycle-length][chain] ^ inversion))
        resume_errors++;

    $display("scan: chain %2d: length %4d measured, %4d expected; inversion %0d measured, %0d expected; %0d of %0d payload bits wrong; capture changed %0d of %0d bits; %0d of %0d bits wrong after capture",
             chain, measured_length, length, measured_inversion, inversion, errors, PAYLOAD_BITS + 1,
             captured, length, resume_errors, RESUME_BITS);
    if (measured_length != length || measured_inversion != inversion || errors != 0
        || captured == 0 || resume_errors != 0) begin
      if (errors != 0)
        $display("scan: chain %2d: FAIL, first wrong payload bit %0d", chain, first_error);
      else
        $display("scan: chain %2d: FAIL", chain);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    scan_enable = 1'b1;
    scan_input = '0;

    // Read the expected lengths and inversions
    foreach (expected[index])
      expected[index] = 16'hffff;
    if (!$value$plusargs("expect=%s", expect_file))
      $fatal(1, "scan: FAIL, no +expect=<file> given");
    $readmemh(expect_file, expected);
    longest = 0;
    foreach (expected[index]) begin
      if (expected[index] == 16'hffff || (index % 2 == 0 && expected[index] == 0))
        $fatal(1, "scan: FAIL, %s has no valid entry %0d", expect_file, index);
      if (index % 2 == 0 && expected[index] > longest)
        longest = expected[index];
    end

    // Size the run from the longest chain
    // The flush of zeros must be longer than any chain, or the marker is measured against old state.
    flush_cycles = longest + 8;
    marker_cycle = flush_cycles;
    capture_cycle = marker_cycle + longest + PAYLOAD_BITS + 2;
    total_cycles = capture_cycle + longest + RESUME_BITS + 2;
    if (total_cycles > MAX_CYCLES)
      $fatal(1, "scan: FAIL, %0d cycles needed, the bench holds %0d", total_cycles, MAX_CYCLES);
    for (int chain = 0; chain < CHAINS; chain++)
      random_state[chain] = 32'h9e3779b9 * (chain + 1);
    $display("scan: %0d chains, longest %0d flops, %0d cycles at 10 ns", CHAINS, longest, total_cycles);

    // Flush every chain with zeros
    $display("scan: flushing for %0d cycles", flush_cycles);
    for (int cycle = 0; cycle < marker_cycle; cycle++)
      shift_cycle(cycle, '0, 1'b1);

    // Send a one as marker, then the pseudo-random payload
    $display("scan: shifting marker and payload from cycle %0d", marker_cycle);
    shift_cycle(marker_cycle, '1, 1'b1);
    for (int cycle = marker_cycle + 1; cycle < capture_cycle; cycle++) begin
      bit [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = next_bit(chain);
      shift_cycle(cycle, bits, 1'b1);
    end

    // Drop scan_en for one capture edge, then unload
    $display("scan: capture with scan_en low at cycle %0d, then unload", capture_cycle);
    shift_cycle(capture_cycle, '0, 1'b0);
    for (int cycle = capture_cycle + 1; cycle < total_cycles; cycle++) begin
      bit [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = next_bit(chain);
      shift_cycle(cycle, bits, 1'b1);
    end

    // Check every chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (!check_chain(chain))
        failed_chains++;
    if (failed_chains != 0)
      $fatal(1, "scan: FAIL, %0d of %0d chains", failed_chains, CHAINS);
    $display("scan: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule

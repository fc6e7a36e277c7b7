// Scan shift through every listed chain of a placed or final netlist
`timescale 1ns/1ps
module scan_shift_tb;

  // SCAN_DUT is ibc_slice or ibc_top, SCAN_PORTS its scan port count.
  localparam int PORTS = `SCAN_PORTS;
  localparam int CYCLES_MAX = 2048;
  localparam int TRAILER = 64;
  localparam int REPORT_LIMIT = 4;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;

  // Functional inputs stay open: with scan_en high no flop may depend on them.
  `SCAN_DUT dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // 100 MHz, as in the shift mode
  always #5 clk = ~clk;

  int chain_count = 0;
  int chain_in[PORTS];
  int chain_out[PORTS];
  int chain_length[PORTS];
  logic pattern[PORTS][CYCLES_MAX];
  int mismatches[PORTS];
  int errors = 0;

  task automatic read_chains();
    string path;
    int file;
    int port_in;
    int port_out;
    int length;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN FAIL no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN FAIL cannot open %s", path);
    while ($fscanf(file, "%d %d %d\n", port_in, port_out, length) == 3) begin
      if (port_in < 0 || port_in >= PORTS || port_out < 0 || port_out >= PORTS ||
          length < 1 || length + TRAILER > CYCLES_MAX)
        $fatal(1, "SCAN FAIL bad chain entry: %0d %0d %0d", port_in, port_out, length);
      chain_in[chain_count] = port_in;
      chain_out[chain_count] = port_out;
      chain_length[chain_count] = length;
      chain_count++;
    end
    $fclose(file);
    if (chain_count == 0)
      $fatal(1, "SCAN FAIL no chain in %s", path);
  endtask

  // Every SDFH flop has only QN, so a chain of odd length inverts.
  function automatic logic expected(int chain, int cycle);
    int length = chain_length[chain];
    if (cycle < length)
      return 1'bx;
    return pattern[chain_in[chain]][cycle - length] ^ logic'(length % 2);
  endfunction

  task automatic judge(int chain, int cycle, logic value);
    logic wanted = expected(chain, cycle);
    if (value !== wanted) begin
      mismatches[chain]++;
      if (mismatches[chain] <= REPORT_LIMIT)
        $display("SCAN ERROR scan_out[%0d] after %0d clocks is %b, expected %b",
                 chain_out[chain], cycle, value, wanted);
    end
  endtask

  initial begin
    int cycles = 0;
    int seed = 7;
    read_chains();
    for (int chain = 0; chain < chain_count; chain++)
      cycles = chain_length[chain] + TRAILER > cycles ? chain_length[chain] + TRAILER : cycles;
    for (int port = 0; port < PORTS; port++)
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[port][cycle] = logic'($random(seed));

    // One bit into every chain per clock. scan_out is judged before each new
    // bit, so after n rising edges it must show the bit shifted in at n - length.
    #1;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      for (int chain = 0; chain < chain_count; chain++)
        judge(chain, cycle, scan_out[chain_out[chain]]);
      if (cycle < cycles)
        for (int port = 0; port < PORTS; port++)
          scan_in[port] = pattern[port][cycle];
    end

    for (int chain = 0; chain < chain_count; chain++) begin
      string verdict;
      string inverting;
      verdict = "pass";
      inverting = chain_length[chain] % 2 ? ", inverting" : "";
      if (mismatches[chain] != 0) begin
        verdict = $sformatf("FAIL, %0d wrong clocks", mismatches[chain]);
        errors++;
      end
      $display("scan: scan_in[%0d] to scan_out[%0d], %0d flops%s: %s", chain_in[chain], chain_out[chain],
               chain_length[chain], inverting, verdict);
    end
    $display("scan: %0d chains, %0d failed, %0d clocks", chain_count, errors, cycles);

`ifdef SCAN_OUT_GATED
    // At the top every scan_out port is held low while scan_en is low. The
    // chains hold the last pattern, so some chain ends are high here.
    @(negedge clk);
    scan_en = 1'b0;
    #1;
    if (scan_out !== '0) begin
      $display("scan: scan_out with scan_en low is %b, expected all low: FAIL", scan_out);
      errors++;
    end else begin
      $display("scan: scan_out low with scan_en low: pass");
    end
`endif
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d checks", errors);
    $finish;
  end

endmodule

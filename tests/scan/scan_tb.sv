// Scan shift test of a placed netlist against the chain record of its stitch.
module scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MARGIN = 64;            // cycles checked past the longest chain

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk     (clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // CHAIN RECORD
  int length [CHAINS];
  bit invert [CHAINS];
  bit listed [CHAINS];
  int longest;

  task automatic read_record();
    string path;
    string line;
    int file;
    int chain;
    int flops;
    int inversions;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: no chain record given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot read %s", path);
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d flops %d inversions %d", chain, flops, inversions) != 3) begin
        continue;
      end
      if (chain < 0 || chain >= CHAINS || listed[chain] || flops < 1) begin
        $fatal(1, "scan: bad record line: %s", line);
      end
      length[chain] = flops;
      invert[chain] = inversions[0];
      listed[chain] = 1'b1;
    end
    $fclose(file);

    longest = 0;
    for (int chain_index = 0; chain_index < CHAINS; chain_index++) begin
      if (!listed[chain_index]) begin
        $fatal(1, "scan: chain %0d is not in %s", chain_index, path);
      end
      longest = (length[chain_index] > longest) ? length[chain_index] : longest;
    end
  endtask

  // SHIFT AND COMPARE
  // Every flop starts unknown. A chain must give the first bit of its own stream after exactly its
  // length in clock edges, inverted once per inverting flop, and must stay unknown until then, which a
  // chain that is too short would not.
  logic [31:0] state [CHAINS];
  logic        sent [CHAINS][$];
  bit          broken [CHAINS];
  int          failures;

  task automatic drive_next();
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = state[chain] ^ (state[chain] << 13);
      state[chain] = state[chain] ^ (state[chain] >> 17);
      state[chain] = state[chain] ^ (state[chain] << 5);
      scan_in[chain] = state[chain][0];
      sent[chain].push_back(state[chain][0]);
    end
  endtask

  initial begin
    read_record();
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
    end

    drive_next();
    for (int shifts = 1; shifts <= longest + MARGIN; shifts++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (broken[chain]) begin
          continue;
        end
        expected = (shifts < length[chain]) ? 1'bx : sent[chain][shifts - length[chain]] ^ invert[chain];
        if (scan_out[chain] !== expected) begin
          broken[chain] = 1'b1;
          $display("scan: chain %0d mismatch after %0d shifts: out %b, expected %b", chain, shifts, scan_out[chain], expected);
        end
      end
      drive_next();
    end

    // RESULT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (broken[chain]) begin
        failures++;
      end else begin
        $display("scan: chain %0d shifts through %0d flops, %s", chain, length[chain], invert[chain] ? "inverted" : "true");
      end
    end
    if (failures != 0) begin
      $error("scan: %0d of %0d chains fail", failures, CHAINS);
    end else begin
      $display("scan: all %0d chains shift", CHAINS);
    end
    $finish;
  end

endmodule

`timescale 1ps / 1ps
// Shift of a random pattern through every scan chain of the stitched netlist.
module scan_shift_tb;

  import scan_design::CHAINS;

  localparam int PERIOD = 10000;     // 100 MHz on every shift clock
  localparam int MAX_LENGTH = 8192;
  localparam int EXTRA = 256;        // shifts beyond the longest chain
  localparam int REPORT_LIMIT = 4;   // mismatches printed per chain

  string chain_file = scan_design::CHAIN_FILE;
  int seed = 1;

  // CHAIN LIST
  int length [CHAINS];
  int stages [CHAINS];
  bit inverts [CHAINS];
  bit listed [CHAINS];
  string clock_name [CHAINS];
  int broken = 0;

  task automatic read_chains();
    int file;
    int chain;
    int count;
    int inverters;
    string line;
    string name;
    string in_name;
    string out_name;
    string clock;
    int header_length;

    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $fatal(1, "SCAN SHIFT FAIL, cannot open %s", chain_file);
    end
    chain = -1;
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") begin
        continue;
      end
      if (line.substr(0, 5) == "chain ") begin
        count = $sscanf(line, "chain %d %s %s %s %d", chain, in_name, out_name, clock, header_length);
        if (count != 5 || chain < 0 || chain >= CHAINS || listed[chain]) begin
          $fatal(1, "SCAN SHIFT FAIL, cannot read chain header: %s", line);
        end
        if (in_name != $sformatf("scan_in[%0d]", chain) || out_name != $sformatf("scan_out[%0d]", chain)) begin
          $fatal(1, "SCAN SHIFT FAIL, chain %0d lists ports %s and %s", chain, in_name, out_name);
        end
        listed[chain] = 1'b1;
        length[chain] = header_length;
        clock_name[chain] = clock;
        inverters = 0;
      end else begin
        count = $sscanf(line, "%d %s", inverters, name);
        if (count != 2 || chain < 0) begin
          $fatal(1, "SCAN SHIFT FAIL, cannot read stage: %s", line);
        end
        // Every flop inverts, since the scan flop has only QN.
        inverts[chain] ^= inverters[0];
        if (name != $sformatf("scan_out[%0d]", chain)) begin
          stages[chain]++;
          inverts[chain] ^= 1'b1;
        end
      end
    end
    $fclose(file);

    for (int c = 0; c < CHAINS; c++) begin
      if (!listed[c]) begin
        $fatal(1, "SCAN SHIFT FAIL, chain %0d is not listed", c);
      end
      if (stages[c] != length[c] || length[c] < 1 || length[c] > MAX_LENGTH) begin
        $fatal(1, "SCAN SHIFT FAIL, chain %0d lists %0d stages against a length of %0d",
               c, stages[c], length[c]);
      end
    end
  endtask

  // DESIGN
  // scan_dut holds the design with its scan ports and shift clocks, and
  // scan_design gives its number of chains.
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // SHIFT
  // Bit t enters every chain at clock edge t. After edge t the chain's end
  // shows the bit that entered length - 1 edges earlier.
  bit pattern [CHAINS][MAX_LENGTH + EXTRA + 1];
  int mismatches [CHAINS];
  int unknowns [CHAINS];

  initial begin
    int shifts;
    int longest;
    logic expected;

    void'($value$plusargs("chains=%s", chain_file));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_chains();

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = (length[c] > longest) ? length[c] : longest;
    end
    shifts = longest + EXTRA;
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 1; t <= shifts; t++) begin
        pattern[c][t] = $urandom_range(0, 1);
      end
    end

    #(PERIOD / 2);
    for (int t = 1; t <= shifts; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][t];
      end
      #(PERIOD / 2);
      clk = 1'b1;
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        if (t < length[c]) begin
          continue;
        end
        expected = pattern[c][t - length[c] + 1] ^ inverts[c];
        if (scan_out[c] !== expected) begin
          if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1) begin
            unknowns[c]++;
          end
          if (mismatches[c] < REPORT_LIMIT) begin
            $display("MISMATCH chain %0d after edge %0d: scan_out %b, expected %b",
                     c, t, scan_out[c], expected);
          end
          mismatches[c]++;
        end
      end
      #(PERIOD / 4);
      clk = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d %s length %0d %s: %0d of %0d bits wrong, %0d unknown",
               c, clock_name[c], length[c], inverts[c] ? "inverting" : "upright",
               mismatches[c], shifts - length[c] + 1, unknowns[c]);
      if (mismatches[c] != 0) begin
        broken++;
      end
    end
    if (broken != 0) begin
      $fatal(1, "SCAN SHIFT FAIL, %0d of %0d chains broken", broken, CHAINS);
    end
    $display("SCAN SHIFT PASS, %0d chains, %0d shifts", CHAINS, shifts);
    $finish;
  end

endmodule

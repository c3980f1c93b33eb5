// Scan shift testbench

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int DOMAINS = 4;
  localparam int FLUSH_CYCLES = 64;
  localparam int RANDOM_CYCLES = 512;

  // Shift clocks
  // Every domain shifts at about 100 MHz, each with a slightly different
  // period, so a flop that another domain clocks slips against its chain.
  localparam string DOMAIN_NAMES [DOMAINS] = '{"clk_core", "clk_link", "clk_px", "clk_ring"};
  localparam realtime HALF_PERIODS [DOMAINS] = '{5.0ns, 5.15ns, 5.35ns, 4.85ns};

  logic [DOMAINS-1:0] clocks = '0;
  logic               resets_n = 1'b0;
  logic [7:0]         scan_in = '0;
  logic [7:0]         scan_out;
  logic               link_ready;
  logic [119:0]       tx_data;
  logic [3:0]         tx_valid;
  logic [3:0]         tx_clk;
  logic [15:0]        ring_out;
  logic               ring_out_valid;

  vdcm_decoder dut (
    .clk_core(clocks[0]),
    .clk_link(clocks[1]),
    .clk_px(clocks[2]),
    .clk_ring(clocks[3]),
    .rst_core_n(resets_n),
    .rst_link_n(resets_n),
    .rst_px_n(resets_n),
    .rst_ring_n(resets_n),
    .link_data(64'd0),
    .link_valid(1'b0),
    .link_start(1'b0),
    .link_ready(link_ready),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_clk(tx_clk),
    .ring_in(16'd0),
    .ring_in_valid(1'b0),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int  chain_domain [CHAINS];
  int  chain_length [CHAINS];
  int  chain_parity [CHAINS];
  int  domain_cycles [DOMAINS];
  bit  sent [CHAINS][$];
  bit  seen [CHAINS][$];
  int  errors = 0;

  // Check that a word is a decimal number
  function automatic bit is_number(input string word);
    if (word.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i < word.len(); i++) begin
      if (word[i] < "0" || word[i] > "9") begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Split a line into words
  function automatic void split_words(input string line, ref string words[$]);
    string word = "";
    words.delete();
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word.len() > 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
  endfunction

  // Read the chain table
  // Each line is "chain INDEX DOMAIN LENGTH PARITY", and anything else fails.
  task automatic read_chains(input string path);
    int     file;
    int     index;
    int     length;
    int     parity;
    string  line;
    string  words [$];
    string  domain;
    bit     found [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: ERROR, cannot read the chain table '%s'", path);
      errors++;
      return;
    end
    while ($fgets(line, file) != 0) begin
      split_words(line, words);
      if (words.size() != 5 || words[0] != "chain" || !is_number(words[1]) || !is_number(words[3])
          || !is_number(words[4]) || words[1].atoi() >= CHAINS || found[words[1].atoi()]
          || words[3].atoi() < 1 || words[4].atoi() > 1) begin
        if (line.len() > 0 && line[line.len() - 1] == "\n") begin
          line = line.substr(0, line.len() - 2);
        end
        $display("scan_shift: ERROR, unparsed chain table line '%s'", line);
        errors++;
        continue;
      end
      index = words[1].atoi();
      domain = words[2];
      length = words[3].atoi();
      parity = words[4].atoi();
      chain_domain[index] = -1;
      for (int d = 0; d < DOMAINS; d++) begin
        if (domain == DOMAIN_NAMES[d]) begin
          chain_domain[index] = d;
        end
      end
      if (chain_domain[index] < 0) begin
        $display("scan_shift: ERROR, chain %0d is in unknown domain '%s'", index, domain);
        errors++;
        continue;
      end
      found[index] = 1'b1;
      chain_length[index] = length;
      chain_parity[index] = parity;
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!found[chain]) begin
        $display("scan_shift: ERROR, the chain table has no chain %0d", chain);
        errors++;
      end
    end
  endtask

  // Shift one domain's chains
  // Each cycle samples scan_out and sets scan_in while the clock is low. The
  // pattern is a 0011 flush followed by a pseudo-random sequence per chain.
  task automatic shift_domain(input int domain);
    logic [31:0] lfsr [CHAINS];
    bit          value;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
    end
    $display("scan_shift: shifting %s for %0d cycles", DOMAIN_NAMES[domain], domain_cycles[domain]);
    for (int cycle = 0; cycle < domain_cycles[domain]; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_domain[chain] != domain) begin
          continue;
        end
        seen[chain].push_back(scan_out[chain]);
        if (cycle < FLUSH_CYCLES) begin
          value = cycle % 4 >= 2;
        end else begin
          value = lfsr[chain][0];
          lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (value ? 32'h8020_0003 : 32'h0);
        end
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end
      #(HALF_PERIODS[domain]);
      clocks[domain] = 1'b1;
      #(HALF_PERIODS[domain]);
      clocks[domain] = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_domain[chain] == domain) begin
        seen[chain].push_back(scan_out[chain]);
      end
    end
    $display("scan_shift: %s done at %0.2f us", DOMAIN_NAMES[domain], $realtime / 1us);
  endtask

  // Count the cycles where scan_out differs from scan_in delayed and inverted
  // The sample taken after k edges holds the bit sent before edge k - delay + 1.
  function automatic int mismatches(input int chain, input int delay, input int parity, input bit first_only);
    int count = 0;
    for (int k = delay; k < seen[chain].size(); k++) begin
      if (seen[chain][k] != (sent[chain][k - delay] ^ parity[0])) begin
        count++;
        if (first_only) begin
          return count;
        end
      end
    end
    return count;
  endfunction

  // Check one chain
  // Every delay and parity that could carry the random part to scan_out is
  // tried, and exactly one, the chain's own, must match every cycle.
  function automatic bit check_chain(input int chain);
    int    cycles = sent[chain].size();
    int    match_count = 0;
    int    measured_length = 0;
    int    measured_parity = 0;
    string measured;
    string verdict;
    bit    passed;

    for (int delay = 1; delay <= cycles - RANDOM_CYCLES; delay++) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (mismatches(chain, delay, parity, 1'b1) == 0) begin
          match_count++;
          measured_length = delay;
          measured_parity = parity;
        end
      end
    end
    passed = match_count == 1 && measured_length == chain_length[chain] && measured_parity == chain_parity[chain];
    if (match_count == 0) begin
      measured = "none";
    end else if (match_count > 1) begin
      measured = $sformatf("%0d delays", match_count);
    end else begin
      measured = $sformatf("%0d parity %0d", measured_length, measured_parity);
    end
    verdict = passed ? "PASS" : "FAIL";
    $display("scan_shift: chain %0d %s length %0d parity %0d cycles %0d measured %s %s", chain,
      DOMAIN_NAMES[chain_domain[chain]], chain_length[chain], chain_parity[chain], cycles, measured, verdict);
    if (!passed) begin
      $display("scan_shift: chain %0d differs in %0d of %0d cycles at its own length and parity", chain,
        mismatches(chain, chain_length[chain], chain_parity[chain], 1'b0), cycles + 1 - chain_length[chain]);
    end
    return passed;
  endfunction

  initial begin
    string   path;
    string   verdict;
    realtime limit;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: ERROR, no +chains=FILE given");
      errors++;
    end else begin
      read_chains(path);
    end
    if (errors > 0) begin
      $display("scan_shift: FAILED");
      $finish;
    end

    // Size each domain's run to its longest chain and the whole pattern
    limit = 0;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      domain_cycles[domain] = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_domain[chain] == domain && chain_length[chain] > domain_cycles[domain]) begin
          domain_cycles[domain] = chain_length[chain];
        end
      end
      domain_cycles[domain] += FLUSH_CYCLES + RANDOM_CYCLES;
      if (2 * HALF_PERIODS[domain] * domain_cycles[domain] > limit) begin
        limit = 2 * HALF_PERIODS[domain] * domain_cycles[domain];
      end
    end

    // Reset, then shift every domain at once
    // Scan flops have no asynchronous reset, so the reset pins reach only the
    // reset synchronizer flops, which are on no chain. They are pulsed once
    // and then held inactive, and test_mode keeps the bypass selected.
    #20ns;
    resets_n = 1'b1;
    #20ns;
    fork
      begin
        fork
          shift_domain(0);
          shift_domain(1);
          shift_domain(2);
          shift_domain(3);
        join
      end
      begin
        #(limit + 1us);
        $display("scan_shift: ERROR, time-out at %0t", $realtime);
        errors++;
      end
    join_any
    disable fork;

    // Compare every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!check_chain(chain)) begin
        errors++;
      end
    end
    verdict = errors == 0 ? "PASS" : "FAILED";
    $display("scan_shift: %s", verdict);
    $finish;
  end

endmodule

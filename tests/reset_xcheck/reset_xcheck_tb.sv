// Four-state reset check of vdcm_decoder
`timescale 1ns/1ps

module reset_xcheck_tb;

  // Clock periods in ns
  localparam real CORE_PERIOD = 1.176;
  localparam real LINK_PERIOD = 3.333;
  localparam real PX_PERIOD = 1.818;
  localparam real RING_PERIOD = 10.0;

  // Edges after a reset request by which each output must be known, late figures included
  localparam int LINK_KNOWN_EDGE = 6;
  localparam int PX_KNOWN_EDGE = 4;
  localparam int RING_KNOWN_EDGE = 4;

  localparam real POWER_ON_RESET = 200.0;
  localparam real RESET_HOLD = 45.0;
  localparam real PICTURE_LIMIT = 40000.0;
  localparam real RUN_LIMIT = 300000.0;
  localparam int ERROR_LIMIT = 10;

  localparam logic [6:0] NODE_ID = 7'h01;
  localparam logic [7:0] ADDRESS_PICTURE_ROWS = 8'h00;
  localparam logic [7:0] ADDRESS_BITS_PER_BLOCK = 8'h01;
  localparam logic [7:0] ADDRESS_UPDATE = 8'h02;

  localparam int LINK_WORDS = 8192;
  localparam int LANE_ENTRIES = 8192;
  localparam int PICTURES = 4;

  logic clk_core;
  logic clk_link;
  logic clk_px;
  logic clk_ring;
  logic rst_core_n;
  logic rst_link_n;
  logic rst_px_n;
  logic rst_ring_n;
  logic [63:0] link_data;
  logic link_valid;
  logic link_start;
  logic link_ready;
  logic [119:0] tx_data;
  logic [3:0] tx_valid;
  logic [3:0] tx_clk;
  logic [15:0] ring_in;
  logic ring_in_valid;
  logic [15:0] ring_out;
  logic ring_out_valid;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  vdcm_decoder dut (
    .clk_core(clk_core),
    .clk_link(clk_link),
    .clk_px(clk_px),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_link_n(rst_link_n),
    .rst_px_n(rst_px_n),
    .rst_ring_n(rst_ring_n),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_start(link_start),
    .link_ready(link_ready),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_clk(tx_clk),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      $display("XCHECK FAIL");
      $finish;
    end
  endtask

  // Clocks, each with a count of its rising edges

  int core_edges = 0;
  int link_edges = 0;
  int px_edges = 0;
  int ring_edges = 0;

  initial begin
    clk_core = 1'b0;
    #0.1;
    forever begin
      clk_core = 1'b1;
      core_edges++;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    clk_link = 1'b0;
    #0.3;
    forever begin
      clk_link = 1'b1;
      link_edges++;
      #(LINK_PERIOD / 2.0);
      clk_link = 1'b0;
      #(LINK_PERIOD / 2.0);
    end
  end

  initial begin
    clk_px = 1'b0;
    #0.7;
    forever begin
      clk_px = 1'b1;
      px_edges++;
      #(PX_PERIOD / 2.0);
      clk_px = 1'b0;
      #(PX_PERIOD / 2.0);
    end
  end

  initial begin
    clk_ring = 1'b0;
    #2.1;
    forever begin
      clk_ring = 1'b1;
      ring_edges++;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Output checks
  // Each control output is armed once its domain has been in reset for the
  // stated number of edges, and from then on it is checked at every change
  // and at every falling edge of its clock. A later reset never disarms it.

  bit link_armed = 1'b0;
  bit px_armed = 1'b0;
  bit ring_armed = 1'b0;
  bit scan_armed = 1'b0;
  bit clock_armed = 1'b0;
  bit any_datapath_reset = 1'b0;
  bit any_ring_reset = 1'b0;
  int datapath_link_edge;
  int datapath_px_edge;
  int ring_reset_edge;

  always @(posedge clk_link) begin
    if (any_datapath_reset && !link_armed && link_edges - datapath_link_edge >= LINK_KNOWN_EDGE) begin
      link_armed = 1'b1;
      $display("xcheck: link_ready checked from %0.3f ns", $realtime);
    end
  end

  always @(posedge clk_px) begin
    if (any_datapath_reset && !px_armed && px_edges - datapath_px_edge >= PX_KNOWN_EDGE) begin
      px_armed = 1'b1;
      $display("xcheck: tx_valid checked from %0.3f ns", $realtime);
    end
    if (!clock_armed) begin
      clock_armed = 1'b1;
      $display("xcheck: tx_clk checked from %0.3f ns", $realtime);
    end
  end

  always @(posedge clk_ring) begin
    if (any_ring_reset && !ring_armed && ring_edges - ring_reset_edge >= RING_KNOWN_EDGE) begin
      ring_armed = 1'b1;
      $display("xcheck: ring_out_valid checked from %0.3f ns", $realtime);
    end
  end

  task automatic check_known();
    if (link_armed && $isunknown(link_ready))
      fail($sformatf("link_ready is %b", link_ready));
    if (px_armed && $isunknown(tx_valid))
      fail($sformatf("tx_valid is %b", tx_valid));
    if (px_armed && tx_valid != 4'b0000 && $isunknown(tx_data))
      fail("tx_data is unknown while tx_valid is set");
    if (ring_armed && $isunknown(ring_out_valid))
      fail($sformatf("ring_out_valid is %b", ring_out_valid));
    if (scan_armed && $isunknown(scan_out))
      fail($sformatf("scan_out is %b", scan_out));
  endtask

  always @(link_ready or tx_valid or ring_out_valid or scan_out or link_armed or px_armed or ring_armed or scan_armed)
    check_known();

  always @(negedge clk_link or negedge clk_px or negedge clk_ring)
    check_known();

  always @(clk_px or tx_clk) begin
    if (clock_armed && $isunknown(tx_clk))
      fail($sformatf("tx_clk is %b", tx_clk));
  end

  // Stop a run that hangs
  initial begin
    #(RUN_LIMIT);
    $display("ERROR: run not finished after %0.0f ns", RUN_LIMIT);
    $display("XCHECK FAIL");
    $finish;
  end

  // Test pictures, taken from the short case

  logic [67:0] link_memory [LINK_WORDS];
  logic [119:0] lane_memory [LANE_ENTRIES];
  logic [191:0] picture_memory [PICTURES];
  int picture_rows [PICTURES];
  int picture_bits [PICTURES];
  int picture_link_first [PICTURES];
  int picture_link_count [PICTURES];
  int picture_lane_first [PICTURES];
  int picture_lane_count [PICTURES];

  task automatic load_pictures(input string directory);
    int handle;
    int words;
    int entries;
    handle = $fopen({directory, "/pictures.hex"}, "r");
    if (handle == 0) begin
      $display("ERROR: cannot read %s/pictures.hex", directory);
      $display("XCHECK FAIL");
      $finish;
    end
    $fclose(handle);
    $readmemh({directory, "/pictures.hex"}, picture_memory);
    words = 0;
    entries = 0;
    for (int p = 0; p < PICTURES; p++) begin
      if ($isunknown(picture_memory[p])) begin
        $display("ERROR: %s/pictures.hex holds fewer than %0d pictures", directory, PICTURES);
        $display("XCHECK FAIL");
        $finish;
      end
      picture_rows[p] = int'(picture_memory[p][191:160]);
      picture_bits[p] = int'(picture_memory[p][159:128]);
      picture_link_first[p] = int'(picture_memory[p][127:96]);
      picture_link_count[p] = int'(picture_memory[p][95:64]);
      picture_lane_first[p] = int'(picture_memory[p][63:32]);
      picture_lane_count[p] = int'(picture_memory[p][31:0]);
      if (picture_link_first[p] + picture_link_count[p] > words)
        words = picture_link_first[p] + picture_link_count[p];
      if (picture_lane_first[p] + picture_lane_count[p] > entries)
        entries = picture_lane_first[p] + picture_lane_count[p];
    end

    // Read only the words that the pictures use
    if (words > LINK_WORDS || entries > LANE_ENTRIES) begin
      $display("ERROR: the pictures use %0d link words and %0d lane entries, more than the bench holds", words,
               entries);
      $display("XCHECK FAIL");
      $finish;
    end
    $readmemh({directory, "/link.hex"}, link_memory, 0, words - 1);
    $readmemh({directory, "/lanes.hex"}, lane_memory, 0, entries - 1);
    $display("xcheck: %0d pictures, %0d link words and %0d lane entries from %s", PICTURES, words, entries,
             directory);
  endtask

  // Lane entries, counted and compared with the model

  int lane_entries = 0;
  int lane_first = 0;

  always @(negedge clk_px) begin
    if (tx_valid == 4'b1111) begin
      if (tx_data !== lane_memory[lane_first + lane_entries][119:0])
        fail($sformatf("lane entry %0d is %h, expected %h", lane_entries, tx_data,
                       lane_memory[lane_first + lane_entries][119:0]));
      lane_entries++;
    end
  end

  // Link source

  bit source_stop = 1'b0;

  task automatic send_picture(input int picture);
    int word;
    int last;
    word = picture_link_first[picture];
    last = word + picture_link_count[picture];
    while (word < last && !source_stop) begin
      @(negedge clk_link);
      link_data = link_memory[word][63:0];
      link_start = link_memory[word][64];
      link_valid = 1'b1;
      @(posedge clk_link);
      if (link_ready === 1'b1)
        word++;
    end
    @(negedge clk_link);
    link_valid = 1'b0;
    link_start = 1'b0;
  endtask

  // Ring master

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    @(negedge clk_ring);
    ring_in = {1'b0, NODE_ID, address};
    ring_in_valid = 1'b1;
    @(negedge clk_ring);
    ring_in = data;
    @(negedge clk_ring);
    ring_in = '0;
    ring_in_valid = 1'b0;
  endtask

  task automatic configure(input int picture);
    $display("xcheck: configuring %0d rows, %0d bits per block", picture_rows[picture], picture_bits[picture]);
    ring_write(ADDRESS_PICTURE_ROWS, 16'(picture_rows[picture]));
    ring_write(ADDRESS_BITS_PER_BLOCK, 16'(picture_bits[picture]));
    ring_write(ADDRESS_UPDATE, 16'h0000);
    repeat (3) @(negedge clk_ring);
  endtask

  // Reset pins

  task automatic note_datapath_request();
    any_datapath_reset = 1'b1;
    datapath_link_edge = link_edges;
    datapath_px_edge = px_edges;
  endtask

  task automatic note_ring_request();
    any_ring_reset = 1'b1;
    ring_reset_edge = ring_edges;
  endtask

  // Wait for a lane entry count, polling so that a stalled picture ends the wait
  task automatic wait_entries(input int count);
    realtime begin_time;
    begin_time = $realtime;
    while (lane_entries < count && $realtime - begin_time < PICTURE_LIMIT)
      #(10.0 * PX_PERIOD);
  endtask

  // Send one picture and count its lane entries
  task automatic run_picture(input int picture);
    lane_entries = 0;
    lane_first = picture_lane_first[picture];
    fork
      send_picture(picture);
    join_none
    wait_entries(picture_lane_count[picture]);
    #(20.0 * PX_PERIOD);
    if (lane_entries != picture_lane_count[picture])
      fail($sformatf("picture %0d: %0d lane entries, expected %0d", picture, lane_entries,
                     picture_lane_count[picture]));
    else
      $display("xcheck: picture %0d complete, %0d lane entries at %0.1f ns", picture, lane_entries, $realtime);
  endtask

  // Pulse one reset pin once the lanes are part-way through a picture
  task automatic reset_in_traffic(input int picture, input string pin);
    lane_entries = 0;
    lane_first = picture_lane_first[picture];
    source_stop = 1'b0;
    fork
      send_picture(picture);
    join_none
    wait_entries(picture_lane_count[picture] / 3);
    if (lane_entries < picture_lane_count[picture] / 3)
      fail($sformatf("picture %0d did not reach the lanes before %s", picture, pin));
    #0.05;
    $display("xcheck: %s low at lane entry %0d", pin, lane_entries);

    // Let the picture go on through a ring reset
    if (pin == "rst_ring_n") begin
      rst_ring_n = 1'b0;
      note_ring_request();
      #(RESET_HOLD);
      rst_ring_n = 1'b1;
      $display("xcheck: %s released", pin);
      wait_entries(picture_lane_count[picture]);
      #(20.0 * PX_PERIOD);
      if (lane_entries != picture_lane_count[picture])
        fail($sformatf("picture %0d: %0d lane entries across the ring reset, expected %0d", picture,
                       lane_entries, picture_lane_count[picture]));
      else
        $display("xcheck: picture %0d complete across the ring reset", picture);
      return;
    end

    // Reset the data path and drop the rest of the picture
    rst_core_n = pin != "rst_core_n";
    rst_link_n = pin != "rst_link_n";
    rst_px_n = pin != "rst_px_n";
    note_datapath_request();
    source_stop = 1'b1;
    #(RESET_HOLD);
    wait (!link_valid);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_px_n = 1'b1;
    note_datapath_request();
    source_stop = 1'b0;
    $display("xcheck: %s released", pin);
  endtask

  // Main sequence

  initial begin : main
    string directory;

    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_px_n = 1'b1;
    rst_ring_n = 1'b1;
    link_data = '0;
    link_valid = 1'b0;
    link_start = 1'b0;
    ring_in = '0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("cases=%s", directory))
      directory = "tests/cases/short";
    load_pictures(directory);

    // Apply every reset with the clocks running
    #1.0;
    $display("xcheck: power-on reset");
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_px_n = 1'b0;
    rst_ring_n = 1'b0;
    note_datapath_request();
    note_ring_request();
    scan_armed = 1'b1;
    #(POWER_ON_RESET);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_px_n = 1'b1;
    rst_ring_n = 1'b1;
    note_datapath_request();
    note_ring_request();
    $display("xcheck: power-on reset released");
    repeat (8) @(negedge clk_ring);
    if (!(link_armed && px_armed && ring_armed))
      fail("not every output was armed after the power-on reset");

    configure(0);
    run_picture(0);

    // Each reset alone in mid-traffic, then a whole picture
    reset_in_traffic(1, "rst_core_n");
    run_picture(2);
    reset_in_traffic(3, "rst_link_n");
    run_picture(0);
    reset_in_traffic(1, "rst_px_n");
    run_picture(2);
    reset_in_traffic(3, "rst_ring_n");
    configure(0);
    run_picture(0);

    if (error_count == 0) begin
      $display("xcheck: no control output unknown after reset, finished at %0.1f ns", $realtime);
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule

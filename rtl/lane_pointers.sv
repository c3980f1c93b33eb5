// Lane FIFO pointers

module lane_pointers (
  input  logic       clk_core,
  input  logic       core_reset_n,
  input  logic       write,
  output logic       full,
  output logic [3:0] write_index,
  input  logic       clk_px,
  input  logic       px_reset_n,
  output logic       read_enable,
  output logic [3:0] read_index
);

  logic [4:0] write_count;
  logic [4:0] write_count_next;
  logic [4:0] write_gray;
  logic [4:0] read_gray_core;

  logic [4:0] read_count;
  logic [4:0] read_count_next;
  logic [4:0] read_gray;
  logic [4:0] write_gray_px;

  // Core side

  for (genvar position = 0; position < 5; position++) begin : read_pointer_sync
    sync_2ff sync (
      .clk(clk_core),
      .d(read_gray[position]),
      .q(read_gray_core[position])
    );
  end

  assign full = write_gray == {~read_gray_core[4:3], read_gray_core[2:0]};
  assign write_index = write_count[3:0];
  assign write_count_next = write_count + 5'(write);

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  // Pixel side

  for (genvar position = 0; position < 5; position++) begin : write_pointer_sync
    sync_2ff sync (
      .clk(clk_px),
      .d(write_gray[position]),
      .q(write_gray_px[position])
    );
  end

  // Read one entry in every cycle that the FIFO holds one
  assign read_enable = px_reset_n && read_gray != write_gray_px;
  assign read_index = read_count[3:0];
  assign read_count_next = read_count + 5'(read_enable);

  always_ff @(posedge clk_px) begin
    if (!px_reset_n) begin
      read_count <= '0;
      read_gray <= '0;
    end else begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

endmodule

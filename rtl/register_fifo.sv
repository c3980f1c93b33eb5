// Register FIFO

module register_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic             scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             clear,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int INDEX = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [INDEX-1:0] write_pointer;
  logic [INDEX-1:0] read_pointer;
  logic [INDEX:0]   count;
  logic             push;
  logic             pop;
  logic [INDEX-1:0] write_next;
  logic [INDEX-1:0] read_next;

  assign write_ready = count != (INDEX+1)'(DEPTH);
  assign read_valid = count != '0;
  assign read_data = entry[read_pointer];
  assign push = write_valid && write_ready;
  assign pop = read_valid && read_ready;

  // Wrap the pointers after the last entry
  if (DEPTH == 2 ** INDEX) begin : binary
    assign write_next = write_pointer + 1'b1;
    assign read_next = read_pointer + 1'b1;
  end else begin : wrapped
    assign write_next = write_pointer == INDEX'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
    assign read_next = read_pointer == INDEX'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
  end

  // Advance the pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_next;
      end
      if (pop) begin
        read_pointer <= read_next;
      end
      count <= count + (INDEX+1)'(push) - (INDEX+1)'(pop);
    end
  end

  // Store entries, behind a clock gate when wide or deep
  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic             load;
    logic [WIDTH-1:0] held;

    assign load = push && write_pointer == INDEX'(i);

    if (WIDTH > 16 || DEPTH > 16) begin : gated
      logic entry_clock;

      clock_gate gate (
        .clk(clk),
        .enable(load),
        .scan_en(scan_en),
        .gated_clk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        held <= write_data;
      end
    end else begin : plain
      always_ff @(posedge clk) begin
        if (load) begin
          held <= write_data;
        end
      end
    end

    assign entry[i] = held;
  end

endmodule

// Asynchronous FIFO with Gray-coded pointers crossing through tsf_sync. The
// words sit in write-side flops and are read through a mux on the read
// pointer, and a word is written before the pointer that shows it. Each side
// has its own reset, and the user must sequence them so that neither side sees
// the other's pointer jump to zero while it runs.
module tsf_async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_BITS = 3
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             push,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_rst,
  input  logic             pop,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0] words [DEPTH];

  logic [ADDR_BITS:0] write_binary;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] write_binary_next;
  logic [ADDR_BITS:0] read_gray_synced;

  logic [ADDR_BITS:0] read_binary;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] read_binary_next;
  logic [ADDR_BITS:0] write_gray_synced;

  // Write side
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (push) begin
      words[write_binary[ADDR_BITS-1:0]] <= write_data;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  tsf_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_read_gray_sync (
    .clk (write_clk),
    .rst (write_rst),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign full = (write_gray == {~read_gray_synced[ADDR_BITS:ADDR_BITS-1], read_gray_synced[ADDR_BITS-2:0]});

  // Read side
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  tsf_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_write_gray_sync (
    .clk (read_clk),
    .rst (read_rst),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign empty = (read_gray == write_gray_synced);
  assign read_data = words[read_binary[ADDR_BITS-1:0]];

endmodule

// Patch header queue

module tes_header_queue
  import tes_pkg::*;
(
  input  logic gclk,
  input  logic rst_n,
  input  logic test_en,
  input  logic wr_valid,
  input  header_entry_t wr_entry,
  output logic wr_ready,
  output logic rd_valid,
  output header_entry_t rd_entry,
  input  logic rd_ready
);

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] stored;
  logic fetch_pending;
  logic output_free;
  logic write_fire;
  logic bypass;
  logic ram_write;
  logic ram_read;
  logic [255:0] ram_read_data;

  // Count the entries in the macro
  assign stored = write_pointer - read_pointer;
  assign wr_ready = ~stored[6];
  assign write_fire = wr_valid & wr_ready;

  // Pass an entry straight to the output when nothing is ahead of it
  assign output_free = ~rd_valid | rd_ready;
  assign bypass = write_fire & (stored == 7'd0) & ~fetch_pending & output_free;

  // Let the write win the single port
  assign ram_write = write_fire & ~bypass;
  assign ram_read = ~ram_write & (stored != 7'd0) & ~fetch_pending & output_free;

  tes_header_ram u_ram (
    .clk(gclk),
    .rst_n(rst_n),
    .test_en(test_en),
    .read_en(ram_read),
    .write_en(ram_write),
    .address(ram_write ? write_pointer[5:0] : read_pointer[5:0]),
    .write_data(wr_entry),
    .read_data(ram_read_data)
  );

  // Move the pointers
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      fetch_pending <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'(ram_write);
      read_pointer <= read_pointer + 7'(ram_read);
      fetch_pending <= ram_read;
    end
  end

  // Hold the oldest entry at the output
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else if (fetch_pending || bypass) begin
      rd_valid <= 1'b1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (fetch_pending) begin
      rd_entry <= ram_read_data;
    end else if (bypass) begin
      rd_entry <= wr_entry;
    end
  end

endmodule

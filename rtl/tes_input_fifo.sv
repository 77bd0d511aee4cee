// Two-clock input FIFO

module tes_input_fifo (
  input  logic sclk,
  input  logic sclk_rst_n,
  input  logic in_valid,
  input  logic [255:0] in_data,
  output logic in_ready,
  input  logic gclk,
  input  logic gclk_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic rd_valid,
  output logic [255:0] rd_data,
  input  logic rd_ready
);

  // Write side
  logic write_open;
  logic [4:0] open_history;
  logic pointer_rst_n;
  logic port_valid;
  logic port_ready;
  logic [255:0] port_data;
  logic port_clk;
  logic write_en;
  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;
  logic [6:0] write_gray;
  logic [6:0] read_gray_sync;
  logic [6:0] read_pointer_sync;
  logic [6:0] write_used;

  // Read side
  logic read_en;
  logic empty;
  logic [6:0] read_pointer;
  logic [6:0] read_pointer_next;
  logic [6:0] read_gray;
  logic [6:0] write_gray_sync;
  logic write_open_sync;

  // Close the write side a cycle after in_ready falls
  // The pointers clear only after five closed cycles, when the read side has stopped on the
  // synchronized close, so the read side never takes the jump to zero as new data.
  always_ff @(posedge sclk) begin
    write_open <= sclk_rst_n;
    open_history <= {open_history[3:0], write_open};
  end

  assign pointer_rst_n = |open_history;

  // Register the port
  tes_clock_gate u_port_gate (
    .clk(sclk),
    .rst_n(sclk_rst_n),
    .enable(in_ready),
    .test_en(test_mode),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= in_data;
  end

  always_ff @(posedge sclk) begin
    port_valid <= in_valid;
    port_ready <= in_ready;
  end

  // Write the macro a cycle later
  assign write_en = port_valid & port_ready & write_open;
  assign write_pointer_next = write_pointer + 7'(write_en);

  always_ff @(posedge sclk) begin
    if (!pointer_rst_n) begin
      write_pointer <= 7'd0;
      write_gray <= 7'd0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Bring the read pointer over
  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_read_sync
    tes_sync u_sync (
      .clk(sclk),
      .rst_n(pointer_rst_n),
      .d(read_gray[bit_index]),
      .q(read_gray_sync[bit_index])
    );
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      read_pointer_sync[bit_index] = ^(read_gray_sync >> bit_index);
    end
  end

  // Count a beat for the open in_ready whether it comes or not
  assign write_used = write_pointer_next - read_pointer_sync + 7'(in_ready);

  always_ff @(posedge sclk) begin
    if (!sclk_rst_n || !write_open) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (write_used < 7'd64);
    end
  end

  // Storage
  // The write side's gate takes test_mode only, as the port gate does; the read side's gate also
  // takes scan_en, as every gclk gate does.
  tes_fifo_ram u_ram (
    .wclk(sclk),
    .wclk_rst_n(sclk_rst_n),
    .wclk_test_en(test_mode),
    .write_en(write_en),
    .write_address(write_pointer[5:0]),
    .write_data(port_data),
    .rclk(gclk),
    .rclk_rst_n(gclk_rst_n),
    .rclk_test_en(scan_en | test_mode),
    .read_en(read_en),
    .read_address(read_pointer[5:0]),
    .read_data(rd_data)
  );

  // Bring the write pointer over
  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_write_sync
    tes_sync u_sync (
      .clk(gclk),
      .rst_n(gclk_rst_n),
      .d(write_gray[bit_index]),
      .q(write_gray_sync[bit_index])
    );
  end

  tes_sync u_open_sync (
    .clk(gclk),
    .rst_n(gclk_rst_n),
    .d(write_open),
    .q(write_open_sync)
  );

  // Read once the write pointer has passed the word, and only while the write side is open
  assign empty = (read_gray == write_gray_sync);
  assign read_en = ~empty & (~rd_valid | rd_ready) & write_open_sync;
  assign read_pointer_next = read_pointer + 7'(read_en);

  always_ff @(posedge gclk) begin
    if (!gclk_rst_n) begin
      read_pointer <= 7'd0;
      read_gray <= 7'd0;
      rd_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      rd_valid <= read_en | (rd_valid & ~rd_ready);
    end
  end

endmodule

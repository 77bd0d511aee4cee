// Lane fill write buffers

module lane_fill (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,

  input  logic fill_valid,
  input  logic [7:0] fill_group,
  input  logic [255:0] fill_data,

  input  logic [3:0] gather_read,
  input  logic [3:0][7:0] gather_address,

  output logic [3:0] bank_read_en,
  output logic [3:0] bank_write_en,
  output logic [3:0][7:0] bank_address,
  output logic [3:0][63:0] bank_write_data,

  output logic [9:0] fill_mark,
  output logic [3:0][9:0] words_drained,
  output logic [3:0] credit_fill
);

  logic [1:0] write_pointer;
  logic [3:0][1:0] read_pointer;
  logic [3:0][2:0] pending;
  logic [3:0][1:0] write_entry;
  logic [3:0] drain;
  logic [9:0] beats_received;

  logic [3:0][7:0] entry_group;
  logic [3:0][255:0] entry_data;
  logic [3:0] entry_clk;
  logic [3:0] entry_write;

  // Buffer entries, one beat each.
  // The four banks' write buffers share these entries, because every beat writes one word into
  // each bank at once. Only the read pointers differ from bank to bank.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    assign entry_write[i] = fill_valid && (write_pointer == 2'(i));

    tes_clock_gate u_entry_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(entry_write[i]),
      .test_en(test_en),
      .gated_clk(entry_clk[i])
    );

    logic [7:0] group;
    logic [255:0] data;

    always_ff @(posedge entry_clk[i]) begin
      group <= fill_group;
      data <= fill_data;
    end

    assign entry_group[i] = group;
    assign entry_data[i] = data;
  end

  // Write pointer and beat count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      beats_received <= 10'd0;
    end else if (fill_valid) begin
      write_pointer <= write_pointer + 2'd1;
      beats_received <= beats_received + 10'd1;
    end
  end

  // Count the beat on the spine this cycle as already received
  assign fill_mark = beats_received + 10'(fill_valid);

  // Drain a word whenever gather leaves the bank free
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign drain[bank] = !gather_read[bank] && (pending[bank] != 3'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer[bank] <= 2'd0;
        pending[bank] <= 3'd0;
        words_drained[bank] <= 10'd0;
        bank_read_en[bank] <= 1'b0;
        bank_write_en[bank] <= 1'b0;
        credit_fill[bank] <= 1'b0;
      end else begin
        pending[bank] <= pending[bank] + 3'(fill_valid) - 3'(drain[bank]);
        bank_read_en[bank] <= gather_read[bank];
        bank_write_en[bank] <= drain[bank];
        credit_fill[bank] <= drain[bank];
        if (drain[bank]) begin
          read_pointer[bank] <= read_pointer[bank] + 2'd1;
          words_drained[bank] <= words_drained[bank] + 10'd1;
        end
      end
    end

    // Select the bank address and the entry to write
    always_ff @(posedge clk) begin
      if (gather_read[bank]) begin
        bank_address[bank] <= gather_address[bank];
      end else begin
        bank_address[bank] <= entry_group[read_pointer[bank]];
      end
      write_entry[bank] <= read_pointer[bank];
    end

    // Take the bank's word from the entry being written.
    // The entry holds still during the write, since its credit has not yet left the lane.
    logic [255:0] write_beat;

    assign write_beat = entry_data[write_entry[bank]];
    assign bank_write_data[bank] = {write_beat[128 + 32 * bank +: 32], write_beat[32 * bank +: 32]};
  end

endmodule

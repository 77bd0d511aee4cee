// Reset sequencer for both clock domains

module tes_reset_ctrl (
  input  logic gclk,
  input  logic sclk,
  input  logic gclk_rst_n,
  input  logic sclk_rst_n,
  input  logic test_mode,
  output logic sclk_rst_int_n,
  output logic gclk_rst_int_n,
  output logic gclk_flush
);

  typedef enum logic [1:0] {
    SCLK_RUN,
    SCLK_HOLD,
    SCLK_HELD,
    SCLK_RELEASE
  } sclk_state_t;

  typedef enum logic [1:0] {
    GCLK_RUN,
    GCLK_WAIT,
    GCLK_ACTIVE,
    GCLK_DROP
  } gclk_state_t;

  // Shortest flush, in gclk cycles
  localparam logic [2:0] ACTIVE_LAST = 3'd7;

  // sclk side
  logic pins_high;
  logic sclk_open;
  logic sclk_closed_before;
  logic sclk_hold_n;
  logic sclk_ack;
  logic gclk_busy_sync;
  logic [1:0] release_count;
  logic [1:0] release_count_next;
  logic [4:0] hold_count;
  logic [4:0] hold_count_next;
  sclk_state_t sclk_state;
  sclk_state_t sclk_state_next;

  // gclk side
  logic gclk_pin_sync;
  logic sclk_pin_sync;
  logic sclk_ack_sync;
  logic gclk_busy;
  logic gclk_full;
  logic gclk_full_next;
  logic gclk_reset_reg_n;
  logic gclk_flush_reg;
  logic [2:0] active_count;
  gclk_state_t gclk_state;
  gclk_state_t gclk_state_next;

  // Close the sclk side fast
  // Both pins share one synchronizer, so in_ready falls three sclk edges after either pin and
  // no second copy of the pins can disagree with it. The sequence clears it while it holds.
  assign pins_high = gclk_rst_n & sclk_rst_n;

  tes_sync u_sclk_pins (
    .clk(sclk),
    .rst_n(sclk_hold_n),
    .d(pins_high),
    .q(sclk_open)
  );

  tes_sync u_busy_to_sclk (
    .clk(sclk),
    .rst_n(1'b1),
    .d(gclk_busy),
    .q(gclk_busy_sync)
  );

  // Step the sclk sequence
  always_comb begin
    sclk_state_next = sclk_state;
    hold_count_next = 5'd0;
    release_count_next = 2'd0;
    case (sclk_state)
      SCLK_RUN: begin
        if (!sclk_open || gclk_busy_sync) begin
          sclk_state_next = SCLK_HOLD;
        end
      end
      SCLK_HOLD: begin
        hold_count_next = hold_count + 5'd1;
        if (sclk_ack && gclk_busy_sync) begin
          sclk_state_next = SCLK_HELD;
        end
      end
      SCLK_HELD: begin
        if (!gclk_busy_sync) begin
          sclk_state_next = SCLK_RELEASE;
        end
      end
      SCLK_RELEASE: begin
        release_count_next = release_count + 2'(release_count != 2'd3);
        if (gclk_busy_sync) begin
          sclk_state_next = SCLK_HOLD;
        end else if (release_count == 2'd3 && sclk_open) begin
          sclk_state_next = SCLK_RUN;
        end else if (release_count == 2'd3) begin
          sclk_state_next = SCLK_HOLD;
        end
      end
      // Take an unknown power-up state as a hold
      default: begin
        sclk_state_next = SCLK_HOLD;
      end
    endcase
  end

  // Acknowledge once the write side has seen its reset
  always_ff @(posedge sclk) begin
    sclk_state <= sclk_state_next;
    sclk_closed_before <= ~sclk_open;
    sclk_hold_n <= (sclk_state_next == SCLK_RUN) | (sclk_state_next == SCLK_RELEASE);

    // Withdraw an unanswered acknowledgement for four cycles every 32
    // Only a random power-up state leaves the gclk side waiting for the acknowledgement to
    // drop while this side waits for busy, and the withdrawal lets both move on.
    if (sclk_state_next == SCLK_HELD) begin
      sclk_ack <= 1'b1;
    end else if (sclk_state_next == SCLK_HOLD) begin
      sclk_ack <= (sclk_ack | (sclk_closed_before & ~sclk_open)) & (hold_count[4:2] != 3'b111);
    end else begin
      sclk_ack <= 1'b0;
    end

    if (sclk_state_next == SCLK_HOLD) begin
      hold_count <= hold_count_next;
    end else begin
      hold_count <= 5'd0;
    end

    if (sclk_state_next == SCLK_RELEASE) begin
      release_count <= release_count_next;
    end else begin
      release_count <= 2'd0;
    end
  end

  // Synchronize into gclk
  tes_sync u_gclk_pin (
    .clk(gclk),
    .rst_n(1'b1),
    .d(gclk_rst_n),
    .q(gclk_pin_sync)
  );

  tes_sync u_sclk_pin (
    .clk(gclk),
    .rst_n(1'b1),
    .d(sclk_rst_n),
    .q(sclk_pin_sync)
  );

  tes_sync u_ack_to_gclk (
    .clk(gclk),
    .rst_n(1'b1),
    .d(sclk_ack),
    .q(sclk_ack_sync)
  );

  // Step the gclk sequence
  // A gclk pin seen low in any state is kept until the next flush ends, so a sequence that
  // starts late after a random power-up state still resets the gclk logic.
  always_comb begin
    gclk_state_next = gclk_state;
    gclk_full_next = gclk_full | ~gclk_pin_sync;
    case (gclk_state)
      GCLK_RUN: begin
        if (gclk_full_next || !sclk_pin_sync || sclk_ack_sync) begin
          gclk_state_next = GCLK_WAIT;
        end
      end
      GCLK_WAIT: begin
        if (sclk_ack_sync) begin
          gclk_state_next = GCLK_ACTIVE;
        end
      end
      GCLK_ACTIVE: begin
        if (active_count == ACTIVE_LAST && gclk_pin_sync && sclk_pin_sync) begin
          gclk_state_next = GCLK_DROP;
          gclk_full_next = 1'b0;
        end
      end
      GCLK_DROP: begin
        if (!sclk_ack_sync) begin
          gclk_state_next = GCLK_RUN;
        end
      end
      // Take an unknown power-up state as a wait for the sclk side
      default: begin
        gclk_state_next = GCLK_WAIT;
        gclk_full_next = ~gclk_pin_sync;
      end
    endcase
  end

  // Register the gclk outputs
  always_ff @(posedge gclk) begin
    gclk_state <= gclk_state_next;
    gclk_busy <= (gclk_state_next == GCLK_WAIT) | (gclk_state_next == GCLK_ACTIVE);
    gclk_flush_reg <= (gclk_state_next == GCLK_ACTIVE);
    gclk_reset_reg_n <= ~((gclk_state_next == GCLK_ACTIVE) & gclk_full_next);

    gclk_full <= gclk_full_next;

    if (gclk_state_next != GCLK_ACTIVE) begin
      active_count <= 3'd0;
    end else if (active_count != ACTIVE_LAST) begin
      active_count <= active_count + 3'd1;
    end
  end

  // Let the pins act directly in test mode
  assign sclk_rst_int_n = test_mode ? pins_high : sclk_open;
  assign gclk_rst_int_n = test_mode ? gclk_rst_n : gclk_reset_reg_n;
  assign gclk_flush = test_mode ? ~pins_high : gclk_flush_reg;

endmodule

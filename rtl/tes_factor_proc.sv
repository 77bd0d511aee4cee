// Tessellation factor processor

module tes_factor_proc
  import tes_pkg::*;
(
  input  logic          gclk,
  input  logic          rst_n,
  input  logic          in_valid,
  input  header_entry_t in_entry,
  output logic          in_ready,
  output logic          out_valid,
  output patch_params_t out_params,
  input  logic          out_ready
);

  localparam int FACTORS = 6;
  localparam int QUOTIENT_BITS = 17;

  typedef enum logic [1:0] {
    IDLE,
    QUANTIZE,
    DIVIDE,
    DONE
  } state_t;

  state_t state;
  logic [2:0] select;
  logic [4:0] iteration;
  logic last_iteration;
  logic [FACTORS-1:0] store;
  logic dividing;

  // Shared quantizer
  logic [FACTORS-1:0][31:0] factors;
  logic [14:0] quantized;
  logic [14:0] fixed;
  logic [6:0] segments;

  // Per factor results and dividers
  logic [FACTORS-1:0][6:0] count;
  logic [FACTORS-1:0][14:0] divisor;
  logic [FACTORS-1:0][14:0] remainder;
  logic [FACTORS-1:0][16:0] quotient;
  logic [FACTORS-1:0][15:0] difference;

  // Clamp a factor to the mode's range and quantize it to F8
  function automatic logic [14:0] quantize(input logic [31:0] factor, input logic [1:0] factor_mode);
    logic [7:0] exponent;
    logic [2:0] shift;
    logic [14:0] truncated;
    logic [14:0] lowest;
    logic [14:0] highest;
    logic is_nan;
    logic too_small;
    logic too_large;

    // Range ends in F8
    lowest = (factor_mode == MODE_FRAC_EVEN) ? 15'd512 : 15'd256;
    highest = (factor_mode == MODE_FRAC_ODD) ? 15'd16128 : 15'd16384;

    // Classify the value
    exponent = factor[30:23];
    is_nan = (exponent == 8'd255) && (factor[22:0] != 23'd0);
    too_small = factor[31] || is_nan || (exponent < 8'd127);
    too_large = exponent > 8'd133;

    // Scale 1.m by 2^(exponent - 127) for values from 1 up to 128
    // For exponents 127 to 133 the low three bits plus one, modulo 8, equal exponent - 127.
    shift = exponent[2:0] + 3'd1;
    truncated = 15'(({6'd0, 1'b1, factor[22:0]} << shift) >> 15);

    // Clamp
    if (too_small) begin
      quantize = lowest;
    end else if (too_large) begin
      quantize = highest;
    end else if (truncated < lowest) begin
      quantize = lowest;
    end else if (truncated > highest) begin
      quantize = highest;
    end else begin
      quantize = truncated;
    end
  endfunction

  // Derive the segment count from F8
  function automatic logic [6:0] segment_count(input logic [14:0] value, input logic [1:0] factor_mode);
    logic [6:0] whole;
    logic [5:0] below;

    // Round F8 / 256 up and (F8 - 1) / 256 down
    // For F8 = 16384 the six bits of below wrap to 63, which still gives 64 segments.
    whole = value[14:8] + {6'd0, |value[7:0]};
    below = value[13:8] - {5'd0, value[7:0] == 8'd0};

    case (factor_mode)
      MODE_POW2: begin
        // Take the smallest power of two above floor((F8 - 1) / 256)
        if (below[5]) begin
          segment_count = 7'd64;
        end else if (below[4]) begin
          segment_count = 7'd32;
        end else if (below[3]) begin
          segment_count = 7'd16;
        end else if (below[2]) begin
          segment_count = 7'd8;
        end else if (below[1]) begin
          segment_count = 7'd4;
        end else if (below[0]) begin
          segment_count = 7'd2;
        end else begin
          segment_count = 7'd1;
        end
      end
      MODE_FRAC_ODD: begin
        segment_count = whole | 7'd1;
      end
      MODE_FRAC_EVEN: begin
        segment_count = whole + {6'd0, whole[0]};
      end
      default: begin
        segment_count = whole;
      end
    endcase
  endfunction

  // Take the header only when the parameters leave, so the header fields pass straight through
  // Gate both handshakes with the reset, which takes effect one edge late on the state.
  assign out_valid = state == DONE && rst_n;
  assign in_ready = out_valid && out_ready;
  assign last_iteration = iteration == 5'(QUOTIENT_BITS - 1);

  // Sequence the patch
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (in_valid) begin
            state <= QUANTIZE;
          end
        end
        QUANTIZE: begin
          if (select == 3'(FACTORS)) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (last_iteration) begin
            state <= DONE;
          end
        end
        default: begin
          if (out_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Walk the factors, one a cycle
  always_ff @(posedge gclk) begin
    if (state == IDLE) begin
      select <= 3'd0;
    end else if (state == QUANTIZE) begin
      select <= select + 3'd1;
    end
  end

  // Decode the per factor and division enables a cycle ahead
  always_ff @(posedge gclk) begin
    for (int k = 0; k < FACTORS; k++) begin
      store[k] <= state == QUANTIZE && select == 3'(k);
    end
    dividing <= (state == QUANTIZE && select == 3'(FACTORS)) || (state == DIVIDE && !last_iteration);
  end

  // Count division steps
  always_ff @(posedge gclk) begin
    if (state == QUANTIZE) begin
      iteration <= 5'd0;
    end else if (dividing) begin
      iteration <= iteration + 5'd1;
    end
  end

  // Quantize the selected factor
  assign factors = in_entry.factor;
  assign quantized = quantize(factors[select], in_entry.mode);
  always_ff @(posedge gclk) begin
    if (state == QUANTIZE) begin
      fixed <= quantized;
    end
  end

  // Count segments of the factor quantized a cycle earlier
  assign segments = segment_count(fixed, in_entry.mode);

  for (genvar k = 0; k < FACTORS; k++) begin : g_factor

    // Store n and F, which is 256 n outside the fractional modes
    always_ff @(posedge gclk) begin
      if (store[k]) begin
        count[k] <= segments;
        if (in_entry.mode[1]) begin
          divisor[k] <= fixed;
        end else begin
          divisor[k] <= {segments, 8'd0};
        end
      end
    end

    // Trial subtraction
    assign difference[k] = {1'b0, remainder[k]} - {1'b0, divisor[k]};

    // Divide 2^24 by F one quotient bit a cycle, starting at bit 16
    always_ff @(posedge gclk) begin
      if (store[k]) begin
        remainder[k] <= 15'd256;
      end else if (dividing) begin
        if (!difference[k][15]) begin
          remainder[k] <= {difference[k][13:0], 1'b0};
        end else begin
          remainder[k] <= {remainder[k][13:0], 1'b0};
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (store[k]) begin
        quotient[k] <= '0;
      end else if (dividing) begin
        quotient[k] <= {quotient[k][15:0], !difference[k][15]};
      end
    end

  end

  // Present the results beside the held header fields
  always_comb begin
    out_params.count = count;
    out_params.step = quotient;
    out_params.position_symmetric = in_entry.position_symmetric;
    out_params.position_canon_end = in_entry.position_canon_end;
    out_params.symmetric = in_entry.symmetric;
    out_params.canon_end = in_entry.canon_end;
    out_params.base = in_entry.base;
    out_params.attr_last = in_entry.attr_last;
    out_params.quad = in_entry.quad;
    out_params.patch_id = in_entry.patch_id;
  end

endmodule

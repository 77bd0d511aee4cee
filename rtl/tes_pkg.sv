// Kura-TES shared definitions

package tes_pkg;

  // Sizing
  parameter int NUM_FMA = 1;
  parameter int LANES = 4;
  parameter int LANE_SCAN_CHAINS = 14;
  parameter int TOP_GCLK_CHAINS = 10;
  parameter int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_GCLK_CHAINS + 1;

  // Beat kinds, bits 255:254 of a packet's first beat
  parameter logic [1:0] KIND_HEADER = 2'b01;
  parameter logic [1:0] KIND_CONFIG = 2'b10;

  // Partitioning modes
  parameter logic [1:0] MODE_INTEGER = 2'd0;
  parameter logic [1:0] MODE_POW2 = 2'd1;
  parameter logic [1:0] MODE_FRAC_ODD = 2'd2;
  parameter logic [1:0] MODE_FRAC_EVEN = 2'd3;

  // Storage and slots
  parameter int GROUPS = 256;
  parameter int OUT_SLOTS = 256;
  parameter int FILL_CREDITS = 4;
  parameter int POINT_CREDITS = 4;

  // Header queue entry, one per complete patch
  typedef struct packed {
    logic [1:0] spare;
    logic [3:0] position_symmetric;
    logic [3:0] position_canon_end;
    logic [3:0] symmetric;
    logic [3:0] canon_end;
    logic [7:0] base;
    logic [2:0] attr_last;
    logic quad;
    logic [1:0] mode;
    logic [31:0] patch_id;
    logic [5:0][31:0] factor;
  } header_entry_t;

  // Factor processor to domain generator
  typedef struct packed {
    logic [5:0][6:0] count;
    logic [5:0][16:0] step;
    logic [3:0] position_symmetric;
    logic [3:0] position_canon_end;
    logic [3:0] symmetric;
    logic [3:0] canon_end;
    logic [7:0] base;
    logic [2:0] attr_last;
    logic quad;
    logic [31:0] patch_id;
  } patch_params_t;

  // One domain point
  typedef struct packed {
    logic [16:0] u;
    logic [16:0] v;
    logic [7:0] base;
    logic [2:0] attr_last;
    logic quad;
    logic on_edge;
    logic [1:0] edge_id;
    logic position_reverse;
    logic reverse;
    logic [31:0] patch_id;
    logic [15:0] point_index;
    logic last;
  } point_t;

  // Point command on the spine, beside its valid bit
  typedef struct packed {
    logic [1:0] lane;
    logic [7:0] slot;
    point_t point;
  } point_cmd_t;

  parameter int POINT_CMD_BITS = $bits(point_cmd_t);

endpackage

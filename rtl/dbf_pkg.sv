// Shared types and sizes of the deblocking filter.
package dbf_pkg;

  // Filter lanes of each edge engine. The 24-channel part elaborates with
  // the default of 4; the 96-channel part defines DBF_LANES as 16 in the
  // design description of each of its levels.
`ifdef DBF_LANES
  localparam int LANES_DEFAULT = `DBF_LANES;
`else
  localparam int LANES_DEFAULT = 4;
`endif

  // Scan chains of each edge engine, one for each group of four lanes. The
  // chains are stitched in layout; at the hardened engines of the 96-channel
  // part the top joins each one into one of its own chains.
  localparam int ENGINE_SCAN_CHAINS = LANES_DEFAULT / 4;

  // EDGE RECORD
  typedef struct packed {
    logic            layer;
    logic            chroma;
    logic [7:0]      mbx;
    logic [7:0]      mby;
    logic [1:0]      k;
    logic            flush;
    logic            corner;     // horizontal edge on the last column strip, in the vertical window
    logic            first;
    logic            top;
    logic            bottom;
    logic [7:0]      frame;
    logic [3:0][2:0] bs;
    logic [7:0]      alpha;
    logic [4:0]      beta;
    logic [3:0][4:0] tc0;
  } dbf_edge_t;

endpackage

// Shared types and sizes of the deblocking filter.
package dbf_pkg;

  localparam int LANES_DEFAULT = 4;

  // EDGE RECORD
  typedef struct packed {
    logic            layer;
    logic            chroma;
    logic [7:0]      mbx;
    logic [7:0]      mby;
    logic [1:0]      k;
    logic            flush;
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

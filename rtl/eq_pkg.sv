// Sizing parameter and derived sizes of the Trieste-EQ slice.
package eq_pkg;

  parameter int TAPS = 3;                                // taps per sub-filter

  localparam int NTAP = 2 * TAPS;                        // complex taps per tile
  localparam int WIN_BITS = 12 * TAPS;                   // window bits per polarization
  localparam int TAP_BITS = 72 * TAPS;                   // packed taps of one tile
  localparam int WPT = (TAP_BITS + 63) / 64;             // coefficient words per tile
  localparam int SEED_CENTRE = 2 * ((TAPS - 1) / 2);

endpackage

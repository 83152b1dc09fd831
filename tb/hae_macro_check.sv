package hae_macro_check;

  // Set by a bench while test_mode and scan_en are both 1, when no macro may be selected
  bit shift = 1'b0;

  // Set by a bench while scan shift has replaced the state, when the macros' access rules need not hold
  bit scrambled = 1'b0;

  // Set by the bench's macro models, so that a simulation with other models says so
  bit models = 1'b0;

  // SELECT COUNTS
  int unsigned shift_selects = 0;     // ce_in not 0 at an edge with shift set
  int unsigned selects       = 0;     // ce_in at 1 at any edge, for the bench to show the macros busy

endpackage

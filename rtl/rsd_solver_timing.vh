// Solver latencies in clk cycles after synd_valid, for a module with the parameter CHIEN_W

// The Chien search starts when rsd_bm is done, and the Forney pipeline
// writes the values of search step s at SOLVER_SEARCH_START + 2 + s. A block
// leaves when its last position is written, and blocks leave every 2 cycles.
localparam integer SOLVER_SEARCH_START = 13;
localparam integer SOLVER_BLOCK_0 = SOLVER_SEARCH_START + 3 + 15 / CHIEN_W;
localparam integer SOLVER_BLOCK_1 = SOLVER_SEARCH_START + 3 + 31 / CHIEN_W - 2;
localparam integer SOLVER_BLOCK_2 = SOLVER_SEARCH_START + 3 + 47 / CHIEN_W - 4;
localparam integer SOLVER_BLOCK_3 = SOLVER_SEARCH_START + 3 + 63 / CHIEN_W - 6;
localparam integer SOLVER_BLOCK_01 = SOLVER_BLOCK_0 > SOLVER_BLOCK_1 ? SOLVER_BLOCK_0 : SOLVER_BLOCK_1;
localparam integer SOLVER_BLOCK_23 = SOLVER_BLOCK_2 > SOLVER_BLOCK_3 ? SOLVER_BLOCK_2 : SOLVER_BLOCK_3;

// err_valid of block 0, then blocks 1 to 3 every 2 cycles
localparam integer SOLVE_LAT = SOLVER_BLOCK_01 > SOLVER_BLOCK_23 ? SOLVER_BLOCK_01 : SOLVER_BLOCK_23;

// stat_valid, one cycle after the last search step has been counted
localparam integer STAT_LAT = SOLVER_SEARCH_START + 2 + 63 / CHIEN_W;

# FLOORPLAN
export CORE_WIDTH        = 167.8
# Sized from the synthesized cells at 54%, because port buffers, taps, the clock trees and timing
# and hold repair add about 11% of area by the end of routing, which then lands near the 60%
# target.
export CORE_UTILIZATION  = 54.0
export CORE_MARGIN       = 1.08
export PLACE_SITE        = asap7sc7p5t
export MACRO_ROW_Y       = 10.0
export MACRO_CHANNEL     = 12.0
export MACRO_BACK_GAP    = 0.216
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAP_CELL_NAME     = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE      = 25

# PINS
export IO_PLACER_H       = M4 M6
export IO_PLACER_V       = M3 M5
export SOUTH_PINS        = rx_* fc_* pclk pclk_rst_n
export NORTH_PINS        = stat_* cfg_* rel_* alloc_* abort_* desc_* blk_* core_clk core_rst_n
export WEST_PINS         = scan_*

# POWER GRID
export PDN_TOP_LAYER     = M6
export PDN_STRAP_PITCH   = 5.4
export PDN_MACRO_STRAP_PITCH = 1.08

# PLACEMENT
export PLACE_DENSITY     = 0.65

# SCAN
export SCAN_ENABLE       = scan_en
export SCAN_CHAINS       = pclk 2 core_clk 18

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

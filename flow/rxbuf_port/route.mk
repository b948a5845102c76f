# CLOCK TREE AND REPAIR
export SETUP_MARGIN      = 10
export HOLD_MARGIN       = 5
# The routed core and link trees differed by up to 34 ps from their estimate in shift, where
# one clock reaches both (fc_ready to its synchronizer missed hold by 28 ps at FF).
export SHIFT_CROSSING_MARGIN = 40

# ROUTING
export MIN_CLOCK_LAYER     = M4
export ROUTING_ADJUSTMENT  = 0.25
export ROUTED_SETUP_MARGIN = 0
export ROUTED_HOLD_MARGIN  = 2
export FILL_CELLS          = FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL

# Three targets broken on purpose: utilization, one core chain short (so the others plan over
# 1,000 flops), routing above M6.
export CORE_UTILIZATION  = 70
export SCAN_CHAINS       = pclk 2 core_clk 17
export MAX_ROUTING_LAYER = M7

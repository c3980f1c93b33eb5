# vdcm_decoder functional mode of the 1.0 GHz grade (func_1g)

# This file only sets the clk_core period. The mode reads constraints/func.sdc after it, with every other
# clock, port budget and exception as in func. The flow implements against this mode, so it reads both files
# from synthesis on.
set ::core_period_ps 1000

# constraints and clk_core period of a mode
# func and func_fast read one file, which takes the period from CLK_CORE_PERIOD.
mode_sdc = constraints/$(if $(filter func func_fast,$(1)),func,$(1)).sdc
mode_period = $(if $(filter func_fast,$(1)),7.23,$(if $(filter func,$(1)),8.68))

SYNTH_TOP := fdpch480
DESIGN_JSON := design480.json
SIGNOFF_CONFIG := signoff/fdpch480.toml
SPARE_TABLE := doc/integration/spares_fdpch480.csv
PICTURE := doc/fdpch480_placed.png
ROUTED_PICTURE := doc/fdpch480_routed.png
SPARE_PICTURE := doc/fdpch480_spares.png
UNIT_PICTURE := doc/fdpch480_units.png
BENCH_DEFINES := -DDUT_TOP=fdpch480 -DNUM_CHANNELS=5 -DCORE_PATH=u_fdpch.
# modes, and the one that synthesis and the layout aim at
MODES := func func_fast shift
FLOW_MODE := func_fast
CLK_CORE_PERIOD := $(call mode_period,$(FLOW_MODE))

SYNTH_TOP := fdpch
DESIGN_JSON := design.json
SIGNOFF_CONFIG := signoff/fdpch.toml
SPARE_TABLE := doc/integration/spares_fdpch.csv
PICTURE := doc/placed.png
ROUTED_PICTURE := doc/routed.png
SPARE_PICTURE := doc/spares.png
UNIT_PICTURE := doc/fdpch_units.png
BENCH_DEFINES :=
# modes, and the one that synthesis and the layout aim at
MODES := func shift
FLOW_MODE := func
CLK_CORE_PERIOD :=

SYNTH_TOP := fdpch
DESIGN_JSON := design.json
SIGNOFF_CONFIG := signoff/fdpch.toml
SPARE_TABLE := doc/integration/spares_fdpch.csv
PICTURE := doc/placed.png
ROUTED_PICTURE := doc/routed.png
SPARE_PICTURE := doc/spares.png
BENCH_DEFINES :=

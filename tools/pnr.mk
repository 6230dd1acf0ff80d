# place and route, running the OpenROAD Tcl of flow/
PNR_THREADS ?= 4
PNR_HOOKS := tools/pnr_hooks.tcl
PNR_RUN = PNR_HOOKS=$(PNR_HOOKS) laypnr -exit -no_init -threads $(PNR_THREADS)

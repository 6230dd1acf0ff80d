# place and route, running the OpenROAD Tcl of flow/
PNR_THREADS ?= 4
PNR_RUN = laypnr -exit -no_init -threads $(PNR_THREADS)

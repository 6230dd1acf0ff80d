# spares that tests/eco/spare_trial.tcl takes into use
spare_g12_nand2_0
spare_g12_inverter_0
spare_g12_flop_0

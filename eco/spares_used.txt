# spares that eco/revision1.tcl takes into use
spare_g12_nand2_0
spare_g12_nand2_1
spare_g12_oai21_0
spare_g12_inverter_0
spare_g12_nor2_0
spare_g12_and2_0
spare_g12_aoi21_0
spare_g12_inverter_1

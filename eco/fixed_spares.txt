# Spare cells that the metal-only change of release 2.1 takes: instance, fix and kind
spare_config_2	R17	inv_2
spare_config_32	R17	o21ai_2
spare_config_34	R15	mux2_2
spare_config_43	R17	buf_2
spare_config_44	R17	buf_8

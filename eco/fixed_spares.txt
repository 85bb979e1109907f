# Spare cells that the metal-only change of release 2.1 takes: instance, fix and kind
spare_config_2	R17	inv_2
spare_config_32	R17	o21ai_2
spare_config_34	R15	mux2_2
spare_config_43	R17	buf_2
spare_config_44	R17	buf_8
spare_control_43	R16	buf_2
spare_control_45	R19	buf_8
spare_input_21	R16	nor2_2
spare_input_22	R16	nor2_2
spare_input_23	R19	nor2_2
spare_input_24	R16	nor2_2
spare_input_25	R19	nor2_2
spare_input_27	R19	a21oi_2
spare_input_35	R19	mux2_2
spare_input_37	R19	mux2_2
spare_input_38	R19	xor2_2
spare_input_41	R19	xor2_2
spare_input_5	R16	inv_2
spare_input_54	R16	sdfrtp_1
spare_input_60	R19	sdfrtp_1

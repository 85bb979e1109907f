instance	pin	net
spare_config_34	S	_1272_
spare_config_34	A1	net13043
spare_config_34	X	eco_r15_running
u_config/_1391_	B2	eco_r15_running
u_config/_1394_	B2	eco_r15_running
u_config/_1397_	B2	eco_r15_running
u_config/_1400_	B2	eco_r15_running
u_config/_1403_	B2	eco_r15_running
spare_config_32	A1	_0733_
spare_config_32	A2	net22434
spare_config_32	B1	net15353
spare_config_32	Y	eco_r17_clear
spare_config_2	A	eco_r17_clear
spare_config_2	Y	eco_r17_clear_n
spare_config_43	A	eco_r17_clear_n
spare_config_43	X	eco_r17_clear_late
spare_config_44	A	eco_r17_clear_late
spare_config_44	X	eco_r17_reset_n
rebuffer15348	A	eco_r17_reset_n
rebuffer15322	A	eco_r17_reset_n
u_control/u_phase/remaining[26]$_DFFE_PN0P_	RESET_B	eco_r17_reset_n
u_control/u_phase/remaining[27]$_DFFE_PN0P_	RESET_B	eco_r17_reset_n
u_control/u_phase/remaining[28]$_DFFE_PN0P_	RESET_B	eco_r17_reset_n
u_control/u_phase/remaining[29]$_DFFE_PN0P_	RESET_B	eco_r17_reset_n
u_control/u_phase/remaining[30]$_DFFE_PN0P_	RESET_B	eco_r17_reset_n
u_control/u_phase/remaining[31]$_DFFE_PN0P_	RESET_B	eco_r17_reset_n
u_control/u_phase/correction[8]$_DFFE_PN0P_	RESET_B	eco_r17_reset_n

instance	pin	net
spare_config_34	S	_1272_
spare_config_34	A1	net13043
spare_config_34	X	eco_r15_running
u_config/_1391_	B2	eco_r15_running
u_config/_1394_	B2	eco_r15_running
u_config/_1397_	B2	eco_r15_running
u_config/_1400_	B2	eco_r15_running
u_config/_1403_	B2	eco_r15_running
rebuffer13554	A	net6812
u_control/_14852_	A1	net5290
u_control/_14833_	B2	net5290
spare_input_24	A	net13545
spare_input_24	B	spare_input_54_scan_q
spare_input_24	Y	eco_r16_held_n
spare_input_5	A	eco_r16_held_n
spare_input_5	Y	eco_r16_held
remap19973	A2	eco_r16_held
spare_input_22	A	net19787
spare_input_22	B	eco_r16_held
spare_input_22	Y	eco_r16_short
spare_control_43	A	u_control/_00741_
spare_control_43	X	eco_r16_stopped_n
spare_input_21	A	eco_r16_stopped_n
spare_input_21	B	eco_r16_short
spare_input_21	Y	eco_r16_counted_next
spare_input_54	D	eco_r16_counted_next
spare_input_54	RESET_B	net17294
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
spare_control_45	A	net17427
spare_control_45	X	eco_r19_written_far
spare_input_27	A1	u_history/_1291_
spare_input_27	A2	_0924_
spare_input_27	B1	spare_input_60_scan_q
spare_input_27	Y	eco_r19_pending_n
spare_input_23	A	net4699
spare_input_23	B	eco_r19_pending_n
spare_input_23	Y	eco_r19_extra
spare_input_38	A	eco_r19_extra
spare_input_38	X	eco_r19_extra_delay
spare_input_41	A	eco_r19_extra_delay
spare_input_41	X	eco_r19_extra_late
spare_input_35	S	eco_r19_extra_late
spare_input_35	A0	eco_r19_written_far
spare_input_35	X	eco_r19_written_n
u_history/_2294_	A	eco_r19_written_n
u_history/_2293_	A	eco_r19_written_n
u_history/_2288_	B	eco_r19_written_n
u_history/_2283_	A_N	eco_r19_written_n
spare_input_25	A	eco_r19_written_far
spare_input_25	B	eco_r19_pending_n
spare_input_25	Y	eco_r19_owed_next
spare_input_37	S	net4699
spare_input_37	A0	eco_r19_owed_next
spare_input_37	A1	spare_input_60_scan_q
spare_input_37	X	eco_r19_owed_d
spare_input_60	D	eco_r19_owed_d
spare_input_60	RESET_B	net17294

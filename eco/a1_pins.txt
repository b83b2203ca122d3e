# Pins of the A1 change whose paths are new: the new registers' data, scan
# and reset inputs, and the inputs that the patch moved
spare_g08_sdfrbpq_1_0/D spare_g08_sdfrbpq_1_0/SCD spare_g08_sdfrbpq_1_0/RESET_B
spare_g02_sdfrbpq_1_0/D spare_g02_sdfrbpq_1_0/SCD spare_g02_sdfrbpq_1_0/RESET_B
spare_g04_sdfrbpq_1_0/D spare_g04_sdfrbpq_1_0/SCD spare_g04_sdfrbpq_1_0/RESET_B
spare_g03_sdfrbpq_1_0/D spare_g03_sdfrbpq_1_0/SCD
u_line_control/pending_bank$_DFFE_PN0P_/SCD
u_ring_bridge/u_status_sync/first_stage\[5\]$_DFF_PN0_/SCD
u_ring_station/read_data_low\[1\]$_DFFE_PP_/SCD
u_ring_station/frame_address\[5\]$_DFFE_PP_/SCD
u_ring_station/ring_out_data\[7\]$_DFF_PN0_/D
u_ring_station/read_data_low\[4\]$_SDFFCE_PN0P_/D

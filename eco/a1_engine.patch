# Metal revision A1 of the release 1.3 engine (release 1.4), against the
# final database of run S13. Names are that database's. Each block below
# follows one change of eco/rtl.patch, with the 1.3 net that each pin reuses
# read off the 1.3 netlist.

# no_patch_line in the line control
# next = (start_word & ~has_patch) | (flag & ~(status_command & transfer_data[7]))
# u_line_control/_0792_ is ~status_command (nand3 of transfer_valid and the
# kind bits), net4837 is ~start_word (nand3 of the input register's valid,
# line start and ~line_active) and core_status[0] is has_patch. The first
# o21ai gives ~(flag & ~clear), the second the next state. The clear is
# taken at _0792_, behind the hold cells of transfer_valid. The flag takes
# the top clock leaf of commit_pending and pending_bank (4 sinks), behind
# the top clock gate, and joins their core chain between them.
net npl_clear_n
gate npl_clear_inv inv_1 A=transfer_data[7] Y=npl_clear_n near=u_line_control/arm_overlap$_DFF_PN0_
net npl_hold_n
gate npl_hold o21ai_1 A1=npl_clear_n A2=u_line_control/_0792_ B1=npl_flag Y=npl_hold_n near=u_line_control/arm_overlap$_DFF_PN0_
net npl_next
gate npl_next o21ai_1 A1=core_status[0] A2=u_line_control/net4837 B1=npl_hold_n Y=npl_next near=u_line_control/arm_overlap$_DFF_PN0_
net npl_flag
gate npl_flag sdfrbpq_1 CLK=u_line_control/leaf_buffer_156_out6139 D=npl_next RESET_B=u_line_control/net5031 SCD=core_status[2] SCE=net5309 Q=npl_flag near=u_line_control/commit_command$_DFF_PN0_
move u_line_control/pending_bank$_DFFE_PN0P_/SCD npl_flag

# the thirteenth status synchronizer
# Both stages take ring clock leaves beside the other status synchronizers
# (7 loads each), the ring reset net of the synchronizers, and chain 4: the
# first stage after first_stage[4], the second after frame_address[3], each
# on its neighbour's leaf.
net npl_first
gate npl_first sdfrbpq_1 CLK=clknet_4_5__leaf_ring_clk D=npl_flag RESET_B=net4849 SCD=u_ring_bridge/u_status_sync/first_stage[4] SCE=net5438 Q=npl_first near=u_ring_bridge/u_status_sync/first_stage[4]$_DFF_PN0_
move u_ring_bridge/u_status_sync/first_stage[5]$_DFF_PN0_/SCD npl_first

# STATUS bit 7 into the read register
# read_data_low[7] <= read_high_beat ? status_address & synced : itself.
# u_ring_station/_111_ is read_high_beat and _149_ the status address
# decode, as in the next state of read_data_low[4]. The register has no
# reset in the RTL, so its reset pin is held high by a spare inverter on
# its group's low tie. It takes the leaf of read_data_low[12] and [1] and
# joins chain 4 between them.
net npl_synced
net rd7_value_n
gate rd7_value_nand nand2_1 A=npl_synced B=u_ring_station/_149_ Y=rd7_value_n
net rd7_value
gate rd7_value_inv inv_1 A=rd7_value_n Y=rd7_value
net rd7_next
gate rd7_load mux2_1 A0=rd7_q A1=rd7_value S=u_ring_station/_111_ X=rd7_next
net rd7_reset_n
gate rd7_tie inv_1 A=tie0 Y=rd7_reset_n
net rd7_q
gate rd7 sdfrbpq_1 CLK=clknet_4_3__leaf_ring_clk D=rd7_next RESET_B=rd7_reset_n SCD=u_ring_station/read_data_low[12] SCE=net5327 Q=rd7_q near=u_ring_station/read_data_low[12]$_DFFE_PP_
move u_ring_station/read_data_low[1]$_DFFE_PP_/SCD rd7_q

# second synchronizer stage, after the read register has its spare
gate npl_second sdfrbpq_1 CLK=clknet_4_12__leaf_ring_clk D=npl_first RESET_B=net4849 SCD=core_write_address[3] SCE=net5327 Q=npl_synced near=u_ring_station/frame_address[3]$_DFFE_PP_
move u_ring_station/frame_address[5]$_DFFE_PP_/SCD npl_synced

# bit 7 of beat 3
# In 1.3 ring_out_data[7] <= ~_113_ & ring_in_data[7] & ~read_low_beat,
# where _113_ = read_high_beat | ~forwarding, _103_ is read_low_beat and
# _131_ is ~ring_in_data[7]. The new next state picks ~read_data_low[7]
# instead of _131_ at beat 3: nor2(mux2(_131_, ~rd7, _103_), _113_), which
# equals the RTL's next state for every input.
net rd7_q_n
gate rd7_q_inv inv_1 A=rd7_q Y=rd7_q_n
net out7_pick_n
gate out7_pick mux2_1 A0=u_ring_station/_131_ A1=rd7_q_n S=u_ring_station/_103_ X=out7_pick_n
net out7_next
gate out7_next nor2_1 A=out7_pick_n B=u_ring_station/_113_ Y=out7_next
move u_ring_station/ring_out_data[7]$_DFF_PN0_/D out7_next

# ID bit 4, the metal revision
# In 1.3 read_data_low[4] takes _059_, which loads status_address &
# core_status[4] at the read's beat 2 and holds otherwise. _201_ is
# ~(read_high_beat & id_address), as in the next state of
# read_data_low[14], so the new next state is _059_ | ~_201_.
net id4_old_n
gate id4_old_inv inv_1 A=u_ring_station/_059_ Y=id4_old_n
net id4_next
gate id4_next nand2_1 A=id4_old_n B=u_ring_station/_201_ Y=id4_next
move u_ring_station/read_data_low[4]$_SDFFCE_PN0P_/D id4_next

# Two released neighbours block pin access of touched nets when held: the
# status synchronizer's first_stage[6] beside the status synchronizer input
# on core_status[0], and core_write_address[0] beside the output of the
# station's status decode _149_. Each is routed again with the touched nets.
reroute u_ring_bridge/u_status_sync/first_stage[6]
reroute core_write_address[0]

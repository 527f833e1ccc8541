# Top closing settings

# Move only the clock cells that stand more than 4 um from the nearest strap reaching their row
# In the fourth pass, the top's worst VSS drop (14.8 mV, 2.12% against 2.0%) lay at a BUFx12 of the register tree
# 4.5 um from the strap, at the left end of the north row beside the records SRAM's halo, where the rails get vias
# from the right only; a second BUFx12 3.2 um from it read 13.1 mV. With 3 um, a trial also moved eleven clock
# buffers of the banks' and the merge's trees 3.1 to 3.4 um from straps beside bank 1, where the fourth pass read at
# most 4.4 mV (0.6%), and with them the banks' clock arrival.
set close_strap_distance 4.0

# Give paths launched in a bank 10 ps more hold target than the rest
# A bank's Liberty view gives one clock-to-output table for each output, from its latest path and before derating,
# so the earliest output reads late at the top. Flat timing of the fourth pass read bank 1's out_data into the
# merge 8.6 to 9.2 ps worse than the same paths through the views (-1.9 ps against +7.1 ps at FF).
set close_block_masters {fss_bank}
set close_block_hold_margin 10.0

# Give paths into a bank's inputs a setup margin for what the bank's timing view leaves out
# The view's setup constraint at each input is one figure, taken at the input slew that the bank's own constraints
# give (a BUFx4 driving cell: 16 ps median at the inputs' first cells at SS) and without the early derate on the
# bank's capture clock. On run port-clock, flat timing read three descriptor inputs of banks 2 and 3 worse than
# sign-off with the views: in_desc[178] of bank 3 by 24.2 ps at a slew of 139 ps at the pin, in_desc[156] by 25.9 ps
# at 155 ps, and in_desc[104] of bank 2 by 35.3 ps at 188 ps. Of the 24.2 ps, 17.3 ps is the input buffer's
# (BUFx2) Liberty delay at 139 ps against 16 ps of input slew, derated late, and 6.9 ps the 5% early derate on
# 224 ps of clock inside the bank less the slower clock edge at the bank's clock pin. The margin below is fitted
# above all three: 7 ps plus 0.17 ps for each ps of slew over 16 ps (27.9, 30.6 and 36.2 ps at those pins).
set close_block_setup_margin 7.0
set close_block_slew_factor 0.17
set close_block_view_slew 16.0

# Move setup-critical loads ahead of the tree stage's hold buffers
# The tree stage's hold repair buffered link_tx_ready's net for the tracker's tx_ready_previous register, whose clock
# comes about 20 ps after the port budget's reference at FF, and left the load decision's NOR behind the same two
# buffers (hold24617 and rebuffer22353 on the run port-faults), which put about 71 ps at SS on the paths into
# link_tx_data and staging_data. On that run's ECO database the NOR moved onto the first buffer's input net read
# setup -32.6 to +39.5 ps and hold 56.8 to 18.5 ps through it.
set close_split_hold_branches 1

# Stronger drivers on paths that the swaps leave below their setup target
# On the run with the load moved ahead of the hold buffers, sign-off read +4.8 ps, but flat timing read -10.5 ps at
# bank 1's r5_desc[118] and -8.1 ps at its r5_desc[115]: the paths from the crossbar's read_slot into in_desc[118]
# and in_desc[115] read +6.5 and +7.1 ps through the views at SS, below their target of 10 ps plus the bank input
# margin, with every cell already SLVT. Their worst stage was a BUFx2 driving 39.4 fF at a slew of 227 ps.
set close_size_slew 60.0

# Delay buffers on input-port paths below 8 ps at FF in this session's reading
# On the same run, flat timing read -2.4 ps of hold in shift mode at FF from scan_in[18] into
# u_ahb/u_counters/pending[119]/SI, where sign-off read +4.8 ps: flat timing's port budgets count from a reference
# register among the banks' registers as well, 7 ps earlier there. The port hold stage's swaps had already made
# every cell on that path RVT.
set close_port_hold_target 8.0

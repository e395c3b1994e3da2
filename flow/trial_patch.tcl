# ============================================================================
# trial_patch.tcl : cells of release 1.2's change for the metal trial
# ============================================================================
# The registers and gates that release 1.2's ECO added, as its cone search
# (scripts/eco_cones.py at commit 5ea5dfa) listed them. The netlist of
# release 2.0 is the same synthesis of the same RTL, so the names hold.

set TRIAL_REGISTERS {
  {u_ahb_regs.input_stall_q$_DFF_PN0_}
  {u_cdc.input_stall_ack_q$_DFF_PN0_}
  {u_cdc.input_stall_pending_q$_DFF_PP0_}
  {u_cdc.input_stall_req_q$_DFF_PP0_}
  {u_cdc.u_sync_input_stall_ack.stage1_q$_DFF_PP0_}
  {u_cdc.u_sync_input_stall_ack.stage2_q$_DFF_PP0_}
  {u_cdc.u_sync_input_stall_req.stage1_q$_DFF_PN0_}
  {u_cdc.u_sync_input_stall_req.stage2_q$_DFF_PN0_}
  {u_pixel_in.evt_input_stall$_DFF_PP0_}
  {u_pixel_in.ready_seen_q$_DFFE_PP0P_}
}

set TRIAL_GATES {
  _26459_  sg13g2_nor3_1
  _26463_  sg13g2_nand2_1
  _26465_  sg13g2_nand3_1
  _26466_  sg13g2_inv_1
  _26468_  sg13g2_nand3_1
  _26469_  sg13g2_inv_1
  _26843_  sg13g2_nor4_1
  _26845_  sg13g2_nand3_1
  _26846_  sg13g2_nor2_1
  _26847_  sg13g2_nor2_1
  _26849_  sg13g2_and4_1
  _26850_  sg13g2_inv_1
  _26851_  sg13g2_nor4_1
  _26852_  sg13g2_nand2_1
  _26854_  sg13g2_nor3_1
  _26855_  sg13g2_a22oi_1
  _26870_  sg13g2_nand3_1
  _26873_  sg13g2_inv_1
  _26875_  sg13g2_nor2_1
  _26878_  sg13g2_nand3_1
  _26879_  sg13g2_inv_1
  _26882_  sg13g2_nand2_1
  _26883_  sg13g2_inv_1
  _26921_  sg13g2_and2_1
  _26922_  sg13g2_nor4_1
  _26941_  sg13g2_nand2_1
  _26942_  sg13g2_xnor2_1
  _26943_  sg13g2_nand2_1
  _26944_  sg13g2_nor2b_1
  _26945_  sg13g2_a21o_1
  _26946_  sg13g2_and2_1
  _26947_  sg13g2_a221oi_1
  _26948_  sg13g2_o21ai_1
  _26949_  sg13g2_a21o_1
  _33613_  sg13g2_inv_1
  _33696_  sg13g2_nor2_1
  _33697_  sg13g2_nor2b_1
  _33698_  sg13g2_nor3_1
  _33713_  sg13g2_nor2_1
  _33714_  sg13g2_nor3_1
  _33715_  sg13g2_and3_2
  _33717_  sg13g2_or2_1
}

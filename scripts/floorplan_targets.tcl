# floorplan and scan targets of each level, read by check_floorplan.tcl

dict set targets ftl_ctrl {
  utilization_max 65
  top_signal_layer Metal4
  supply_pin_layer TopMetal1
  pin_sides {
    top {tbl_*}
    left {clk rst_n scan_* host_* hold state_* load_word* ckpt_clear inj_*}
    bottom {ch_* slot_* rec_* busy idle cmd_done result* pages_done* fail_lblock* worst_* erase_base* ckpt_req}
  }
  chains 1
}

dict set targets ssr_chip {
  utilization_max 56
  top_signal_layer TopMetal1
  supply_pin_layer {}
  halo 40
  orientation {u_map* R0 u_state* MX u_pbuf* R0}
  partitions {u_ftl0 u_ftl1 u_ftl2}
  partition_spacing 200
  partition_clear 50
  partition_clear_west 20
  chains 3
}

# Top A1 recipe of flow/scripts/eco_a1.tcl at commit 30404e3 (the ire_top
# branch of its recipe switch, copied from that commit unchanged below this
# header). It made the top's A1 of the release build, on the top laid out at
# commit 823dea6 (run records Release build of both revisions and Top A1
# recipe). Neither the build nor CI reads this file. It runs with the whole
# tree at commit 30404e3 on that top: git checkout 30404e3, then
# scripts/eco_a1.sh ire_top.
  ire_top {
    set held_route 1
    # saturated_sync: st_spare through two flops on hclk, each holding the
    # flag true as the RTL's u_saturated_sync does. The scan flops have QN
    # alone, so an inverter sits between the stages and the second stage's QN
    # gives the flag low-active.
    # hrdata_q[4].D = D (A0) | (status_select & core_ready) & !(saturated_sync_n | read_blocked)
    # hrdata_q[0].D = D (A0) | !(id_select_n | read_blocked), ID bit 0 of A1
    # A0's NAND2 of the STATUS select and the core ready term is inverted by
    # a NAND2 with both inputs on it, so that every gate of bit 4 but the
    # second stage's inverter comes from the spare group at the read mux.
    set gates {
      {st_spare_sync 0 {D tap:st_spare} eco:saturated_meta_n}
      {st_spare_sync 2 {A eco:saturated_meta_n} eco:saturated_meta}
      {st_spare_sync 1 {D eco:saturated_meta} eco:saturated_sync_n}
      {status_bit4 0 {A tap:status_ready_n B tap:status_ready_n} eco:status_ready}
      {status_bit4 1 {A eco:saturated_sync_n B tap:read_blocked} eco:status_flag_read}
      {status_bit4 2 {A1 tap:hrdata_d4 A2 tap:hrdata_d4 B1 eco:status_flag_read B2 eco:status_ready} eco:hrdata_d4}
      {id_bit0 0 {A tap:id_select_n B tap:read_blocked} eco:id_read}
      {id_bit0 1 {A1 tap:hrdata_d0 A2 tap:hrdata_d0 B1 eco:id_read B2 eco:id_read} eco:hrdata_d0}
    }
    set moves {
      {tap:hrdata_d4 eco:hrdata_d4}
      {tap:hrdata_d0 eco:hrdata_d0}
    }
    set reroute_pins {}
    # The route kept one cut short against the V1 blockages on this AO22
    # input, which takes u_ahb/_0846_ with its A0 via, from the fourth pass to
    # the twenty-first, so the pin is left open. It is named by its function,
    # since the spare's name follows A0's build.
    set open_pins {
      {status_bit4 2 B2}
    }
  }

# GROUP CONTENTS
# Kind, cell and count of one group, in placement order. Every input of a group is tied to its tie-low cell.
set spare_group {
    flop      SDFHx1_ASAP7_75t_R   2
    inv       INVx1_ASAP7_75t_R    2
    nand2     NAND2x1_ASAP7_75t_R  2
    nor2      NOR2x1_ASAP7_75t_R   2
    ao21      AO21x1_ASAP7_75t_R   1
    ao22      AO22x1_ASAP7_75t_R   1
    xor2      XOR2x2_ASAP7_75t_R   1
    and2      AND2x2_ASAP7_75t_R   1
    or2       OR2x2_ASAP7_75t_R    1
    buf       BUFx2_ASAP7_75t_R    2
    bufx4     BUFx4_ASAP7_75t_R    1
    nand2slvt NAND2x2_ASAP7_75t_SL 1
    nor2slvt  NOR2x1_ASAP7_75t_SL  1
    tielo     TIELOx1_ASAP7_75t_L  1
    tiehi     TIEHIx1_ASAP7_75t_L  1
}
set spare_tie_kind tielo
set spare_prefix spare_

# GROUPS BY DATA FLOW
# Each group sits at the median position of the cells that its patterns name.
set spare_unit_groups {
    csr       {u_csr.*}
    sync      {u_config_sync.*}
    tracker   {u_tracker.*}
    admission {u_admission.*}
    compactor {u_compactor.*}
}

# A bank tile's control: its address and valid registers and the clock gates of its pipeline, which stand in the
# channel between its SRAMs. The queue entries' gates stand in the west band and are left out.
foreach bank {0 1 2 3} {
    set patterns [list u_bank$bank.*address_reg* u_bank$bank.*valid_reg*]
    foreach stage {issue read rd data sum fwd1 fwd2} {
        lappend patterns u_bank$bank.u_${stage}_gate.*
    }
    lappend spare_unit_groups bank$bank $patterns
}

# GRID GROUPS
# One group at the centre of each square that holds a standard cell.
set spare_grid_columns 4
set spare_grid_rows 6
set spare_groups_planned 33                 ;# 9 by data flow and 24 squares, every square holding cells

# Largest distance, Manhattan between cell centres, from a standard cell to the nearest spare of each kind: half
# the grid square's width and height, 28.2 um, with 3.8 um for legalization and the group's own extent.
set spare_distance_bound 32.0

# ROUTING
# Every wire of the release is held while the tie nets are routed, so that no net of the release is routed again.
set spare_hold_all_wires 1
set spare_route_attempts 12

# SPEED GRADE 1G25
# Read after settings.tcl and settings_route.tcl. The core clock is at 0.8 ns
# (FRE_CLK_PERIOD in the constraints); low threshold voltage is the base
# flavour of logic, flops and the clock tree.
set liberty_files {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend liberty_files $platform_dir/lib/NLDM/fakeregfile_128x64.lib

# PINS
# Pin for pin with release 1.3: every signal pin where its final layout has
# it, from the committed pin reference.
set pin_source_def constraints/fre_pins.def

# Synthesis maps logic to LVT and SLVT alone; repair and the clock tree take
# LVT and SLVT too. RVT comes back only by the leakage recovery on the routed
# design, which swaps cells with slack to spare.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

# The RTL's clock gates are ICGx1 in RVT; the grade takes them in LVT, whose
# enable setup time and clock-to-output are shorter (the gates above the
# output FIFO bound pkt_ready's 355 ps).
set clock_gate_flavour L
set port_clock_gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx5_ASAP7_75t_L}

# CLOCK TREE
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sram_clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# The node balances its tree to release 1.3's mean insertion delay at the
# registers (ps, run r8). The LVT tree comes out about 40 ps earlier at SS and
# 6 ps at FF, so buffers go between each clock port and its root while they
# bring the larger of the two gaps down. RVT gives the most delay at SS for
# the least at FF; each step takes the listed cell that helps most.
set clock_insertion_targets {clk {ss 281.3 ff 151.3} cfg_clk {ss 157.0 ff 83.6}}
set clock_insertion_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_insertion_offset 1.0              ;# um inside the port's edge
set clock_insertion_max_buffers 8

# LEAKAGE RECOVERY
# Cell setup slack (ps at SS) from which each pass swaps a cell one flavour
# up; a path under the ECO stage's margins gets the pass's swaps back.
set leakage_slack_steps {200 120 80 50 30 20}
# Setup keeps more than the ECO stage's 6.1 ps, since the recovery brings
# thousands of paths near the margin where the ECO stage left a few.
set leakage_setup_margin 10.0
set leakage_revert_rounds 40
set leakage_group_size 250                  ;# cells swapped between timing updates

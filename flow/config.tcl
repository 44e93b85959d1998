# DESIGN
set design hcb
set stage_depth [expr {[info exists ::env(STAGE_DEPTH)] ? $::env(STAGE_DEPTH) : 2}]
set threads 8
set seed 42

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lef $platform_dir/lef/fakeram_256x128.lef
set macro_lib $platform_dir/lib/NLDM/fakeram_256x128.lib
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set macro_gds $platform_dir/gds/fakeram_256x128.gds
set layer_map $platform_dir/KLayout/asap7.lyt

# LIBERTY
# Unzipped copies live in build/flow/lib, since ABC reads no gzip.
set lib_dir build/flow/lib
set corner_tag {slow SS fast FF typical TT}
set vt_tag {LVT L RVT R SLVT SL}
proc liberty_files {corner vts} {
  global lib_dir corner_tag
  set c [dict get $corner_tag $corner]
  set files {}
  foreach vt $vts {
    foreach {group date} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${c}_nldm_${date}.lib
    }
  }
  return $files
}

# Synthesis maps to LVT alone, since RVT missed the row logic by 40 ps before any wire. Timing repair
# may swap to SLVT on critical paths only.
set synth_vts {LVT}
set place_vts {LVT RVT SLVT}
set synth_clock_ps 909

# The platform's bars, less its xp cells, plus DFFHQx4, which has no scan twin. The design may use
# every stock gate, xp33 ones included, which the kit update later bans. The xp delay cells (HB*) also
# serve hold repair.
set dont_use {*x1p*_ASAP7* SDF* ICG* DFFHQx4_*}
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
# Fillers and decaps in every flavour, because a filler must match the implant of its neighbours
set fill_cells {}
foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
  foreach vt {L R SL} {
    lappend fill_cells ${base}_ASAP7_75t_$vt
  }
}

# FLOORPLAN
# Area-derived outline: 5:1 die, long edges north and south.
set aspect 5.0
set start_utilization 0.47
set core_margin 2.16            ;# die edge to core, room for the pins
set min_core_height 88.0        ;# SRAM 84 um, its row halos and taps
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set macro_master fakeram_256x128
set macro_halo_x 1.08           ;# keep-out beside the SRAM walls, both sides
set macro_halo_y 1.08
set tap_distance 25

# Regions west to east and the units they hold, by instance name.
# Pairs of SRAMs separate them, and every bank's logic faces its SRAM's pin edge.
set region_order {W R1 C R2 E}
set region_banks {W {0} R1 {1 2} C {3 4} R2 {5 6} E {7}}
set region_units {W {^u_(seg_port|west_reset)\.} E {^u_csr\.}}
set bank_pattern {^[^.]*bank[^.0-9]*([0-7])}

# Synchroniser flops stay unscanned. Their instance names must match this pattern.
set no_scan_pattern {(^|\.)u_\w*(reset|sync|seen)\w*\.}

# PINS
set pin_file flow/hcb.pins
set pin_layers {north {M5 M7} south {M5 M7} west {M4 M6} east {M4 M6}}

# SCAN
set scan_chains 16
set scan_cfg_chain 15

# ROUTING LAYERS
set min_layer M2
set max_layer M7
set clock_min_layer M4

# PLACEMENT
set place_density 0.60
set fenced_regions {W R1 R2 E}
set max_fanout 24

# CLOCK TREE
set clock_buffer_sizes {4 8 12f}
set hold_margin 10

# ROUTING
# Share of each layer's tracks that global routing leaves to the detailed router. The drain and fill
# buses cross the W and R1 wall pair on M2 and M4 in the channels beside the SRAMs and on M6 over them,
# where the stock 0.25 on every layer overflowed.
set route_adjustment {M2 0.25 M3 0.20 M4 0.10 M5 0.10 M6 0.05 M7 0.05}
set route_min_slack -100.0

# PICTURE
set picture_units {seg_port seg_port csr csr row row xbar xbar setup setup front (llr_in|desc_in|deint|seg_mgr)}

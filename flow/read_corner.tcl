# One corner's libraries, the routed netlist and its parasitics, for OpenSTA

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)

# Cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Timing of the corner
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
}

# The clock gates' arcs from CLK to GCLK are read without their when
# condition. With scan_en held high in the shift mode and ENA unknown, OpenSTA
# otherwise drops the rising arc of some gates and leaves their registers
# without a clock, which sign-off does not.
foreach vt {LVT RVT SLVT} {
  set source [open $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  set text [read $source]
  close $source
  set copy [file tempfile copy_path rcb_seq_${vt}.lib]
  foreach line [split $text \n] {
    if {![string match {*when : "(ENA) + (!ENA \* SE)";*} $line]} {
      puts $copy $line
    }
  }
  close $copy
  read_liberty $copy_path
  file delete $copy_path
}

# The register files have a typical view only, which serves every corner.
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Design
read_verilog $::env(NETLIST)
link_design $::env(RCB_TOP)
read_spef $::env(SPEF)

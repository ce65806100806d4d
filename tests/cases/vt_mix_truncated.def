# A DEF cut off inside its components: three are declared and two listed.
# scripts/vt_mix.tcl must fail on this file rather than judge a partial count.
VERSION 5.8 ;
DESIGN vt_mix_truncated ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 4320 4320 ) ;
COMPONENTS 3 ;
    - first INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - second INVx1_ASAP7_75t_L + PLACED ( 0 1080 ) FS ;

# SLVT share over the limit: two of three logic cells are SLVT, and the fill
# cell is left out of the share. scripts/vt_mix.tcl must fail on this file.
VERSION 5.8 ;
DESIGN vt_mix_slvt ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 4320 4320 ) ;
COMPONENTS 4 ;
    - slow_inverter INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - fast_inverter INVx1_ASAP7_75t_SL + PLACED ( 0 1080 ) FS ;
    - fast_buffer BUFx2_ASAP7_75t_SL + PLACED ( 0 2160 ) N ;
    - filler FILLER_ASAP7_75t_R + PLACED ( 0 3240 ) FS ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gemv_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 7000 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - u_part0 gemv_partition + FIXED ( 150000 150000 ) N ;
    - u_ingress.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 20250 ) N ;
    - u_ingress\.count\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 24050 20250 ) N ;
    - u_ingress/hold101 BUFx2_ASAP7_75t_R + SOURCE TIMING
      + PLACED ( 20000 24300 ) FS ;
    - u_fill_port.valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 320000 30240 ) N ;
    - u_fill_port.ready$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 325050 30240 ) N ;
    - u_fill_port/hold102 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 320000 34290 ) FS ;
    - _1234_ NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 100000 20250 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 30000 20250 ) N ;
    - spare_top_00_inv0 INVx1_ASAP7_75t_R + FIXED ( 20000 320220 ) N ;
    - spare_top_00_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 20324 320220 ) N ;
    - spare_top_00_dff DFFHQNx1_ASAP7_75t_R + FIXED ( 21000 320220 ) N ;
    - spare_top_00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 22080 320220 ) N ;
    - spare_top_01_inv0 INVx1_ASAP7_75t_R + FIXED ( 330000 30240 ) N ;
    - spare_top_01_xor XOR2x1_ASAP7_75t_R + FIXED ( 330324 30240 ) N ;
    - spare_top_01_dff DFFHQNx1_ASAP7_75t_R + FIXED ( 331000 30240 ) N ;
    - spare_top_01_tielo TIELOx1_ASAP7_75t_R + FIXED ( 332080 30240 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gemv_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 117882 135000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1023 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_gather.u_macro fakeram7_64x256 + FIXED ( 21080 44112 ) N ;
    - u_wbank0.u_macro fakeram_256x64 + FIXED ( 58330 91920 ) FN ;
    - u_wbank1.u_macro fakeram_256x64 + FIXED ( 75082 100082 ) W ;
    - u_wbank2.u_macro fakeram_256x64 + FIXED ( 58330 1104 ) FN ;
    - u_wbank3.u_macro fakeram_256x64 + FIXED ( 100082 1104 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN

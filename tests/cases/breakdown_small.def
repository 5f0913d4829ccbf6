VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN breakdown_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - clkbuf_leaf_0 BUFx8_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 2160 1080 ) N ;
    - first$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - second$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - third\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - _2_ INVx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - _3_ AOI22x1_ASAP7_75t_R + PLACED ( 11340 1350 ) FS ;
    - _4_ INVx1_ASAP7_75t_R + PLACED ( 10800 1350 ) FS ;
    - _5_ TIELOx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 1350 ) FS ;
    - rebuffer2 BUFx3_ASAP7_75t_R + SOURCE TIMING
      + PLACED ( 9720 1350 ) FS ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN

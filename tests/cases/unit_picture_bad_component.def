VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oxblood_fb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1400 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_cell_buffer.gen_bank\[0\].u_bank.u_macro fakeram_256x128 + FIXED ( 10000 8000 ) FN ;
    - gen_port\[0\].u_staging.hold$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 20000 ) N ;
    - u_queue_manager.head$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 60000 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 45000 20000 N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 55000 40000 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - mac_rx_valid[0] + NET mac_rx_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 42 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 99958 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 79958 70000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 40000 70000 ) ( 58000 88000 ) ;
END BLOCKAGES
NETS 5 ;
    - mac_rx_valid[0] ( PIN mac_rx_valid[0] ) ( gen_port\[0\].u_staging.hold$_DFF_P_ D ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( gen_port\[0\].u_staging.hold$_DFF_P_ CLK )
      ( u_queue_manager.head$_DFF_P_ CLK ) + USE CLOCK ;
    - hold_n ( gen_port\[0\].u_staging.hold$_DFF_P_ QN ) ( _101_ A ) + USE SIGNAL ;
    - hold ( _101_ Y ) ( rebuffer1 A ) + USE SIGNAL
      + ROUTED M2 ( 45000 20100 ) ( 55000 * ) ;
    - head_d ( rebuffer1 Y ) ( u_queue_manager.head$_DFF_P_ D ) ( PIN apb_psel ) + USE SIGNAL ;
END NETS
END DESIGN

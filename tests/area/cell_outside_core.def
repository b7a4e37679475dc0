VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 41040 49680 ) ;
ROW ROW_0 asap7sc7p5t 13770 2160 N DO 250 BY 164 STEP 54 270 ;
ROW ROW_1 asap7sc7p5t 4320 46440 N DO 600 BY 4 STEP 54 270 ;
REGIONS 1 ;
    - south_control ( 18000 3240 ) ( 23000 6000 ) ;
END REGIONS
COMPONENTS 12 ;
    - u_tile_buffer.u_ping0.u_macro fakeram7_256x32 + FIXED ( 4320 3240 ) FN ;
    - u_detect_accumulate.u_ram.u_macro fakeram7_256x32 + FIXED ( 28360 3240 ) N ;
    - u_tile_buffer.beat\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 18036 10260 ) N ;
    - _000001_ INVx1_ASAP7_75t_L + PLACED ( 19440 10260 ) N ;
    - _000002_ INVx1_ASAP7_75t_L + PLACED ( 19980 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 20034 10260 ) N ;
    - output1 BUFx2_ASAP7_75t_L + PLACED ( 14310 20250 ) N ;
    - u_sequencer.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5400 46440 ) N ;
    - spare_d00_invx1_0 INVx1_ASAP7_75t_L + PLACED ( 20520 10800 ) N ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_L + PLACED ( 21006 11070 ) N ;
    - TAP_TAPCELL_ROW_30_1 TAPCELL_ASAP7_75t_L + PLACED ( 13770 10260 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 22032 11070 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 20000 0 ) N ;
END PINS
BLOCKAGES 4 ;
    - LAYER M7 RECT ( 12288 0 ) ( 16384 49680 ) ;
    - LAYER M7 RECT ( 24576 0 ) ( 28672 49680 ) ;
    - PLACEMENT + SOFT RECT ( 12680 3240 ) ( 17000 45240 ) ;
    - PLACEMENT + SOFT RECT ( 24040 3240 ) ( 28360 45240 ) ;
END BLOCKAGES
NETS 5 ;
    - _000003_ ( _000001_ Y ) ( u_tile_buffer.beat\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _000004_ ( u_tile_buffer.beat\[0\]$_DFF_P_ QN ) ( _000002_ A ) ( hold1 A ) + USE SIGNAL ;
    - _000005_ ( hold1 Y ) ( _000001_ A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - spare_d00_low ( spare_d00_invx1_0 A ) + USE SIGNAL ;
END NETS
END DESIGN

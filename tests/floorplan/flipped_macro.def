# Placed render engine cut down to its macros, pins and blockages, with two deliberate faults:
# the corner turn of lane 1 stands FS, and tile_in_data[5] sits on the south edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN render_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 191160 184680 ) ;
ROW ROW_12_1 asap7sc7p5t 4320 5400 N DO 760 BY 1 STEP 54 0 ;
ROW ROW_652_1 asap7sc7p5t 4320 178200 N DO 760 BY 1 STEP 54 0 ;
ROW ROW_667_1 asap7sc7p5t 4320 182250 FS DO 760 BY 1 STEP 54 0 ;
ROW ROW_0_1 asap7sc7p5t 4320 2160 N DO 760 BY 1 STEP 54 0 ;
ROW ROW_0_2 asap7sc7p5t 64314 2160 N DO 987 BY 1 STEP 54 0 ;
ROW ROW_0_3 asap7sc7p5t 136512 2160 N DO 932 BY 1 STEP 54 0 ;
ROW ROW_12_3 asap7sc7p5t 136512 5400 N DO 932 BY 1 STEP 54 0 ;
ROW ROW_32_4 asap7sc7p5t 136512 10800 N DO 932 BY 1 STEP 54 0 ;
ROW ROW_52_4 asap7sc7p5t 136512 16200 N DO 932 BY 1 STEP 54 0 ;
ROW ROW_72_4 asap7sc7p5t 136512 21600 N DO 932 BY 1 STEP 54 0 ;
ROW ROW_92_4 asap7sc7p5t 136512 27000 N DO 932 BY 1 STEP 54 0 ;
ROW ROW_112_4 asap7sc7p5t 136512 32400 N DO 932 BY 1 STEP 54 0 ;
ROW ROW_132_4 asap7sc7p5t 136512 37800 N DO 932 BY 1 STEP 54 0 ;
ROW ROW_152_4 asap7sc7p5t 136512 43200 N DO 932 BY 1 STEP 54 0 ;
ROW ROW_172_4 asap7sc7p5t 136512 48600 N DO 932 BY 1 STEP 54 0 ;
ROW ROW_512_4 asap7sc7p5t 136512 140400 N DO 932 BY 1 STEP 54 0 ;
ROW ROW_532_4 asap7sc7p5t 136512 145800 N DO 932 BY 1 STEP 54 0 ;
ROW ROW_552_4 asap7sc7p5t 136512 151200 N DO 932 BY 1 STEP 54 0 ;
ROW ROW_572_4 asap7sc7p5t 136512 156600 N DO 932 BY 1 STEP 54 0 ;
ROW ROW_592_4 asap7sc7p5t 136512 162000 N DO 932 BY 1 STEP 54 0 ;
ROW ROW_612_4 asap7sc7p5t 136512 167400 N DO 932 BY 1 STEP 54 0 ;
ROW ROW_632_4 asap7sc7p5t 136512 172800 N DO 932 BY 1 STEP 54 0 ;
ROW ROW_652_3 asap7sc7p5t 136512 178200 N DO 932 BY 1 STEP 54 0 ;
ROW ROW_667_2 asap7sc7p5t 64314 182250 FS DO 987 BY 1 STEP 54 0 ;
ROW ROW_667_3 asap7sc7p5t 136512 182250 FS DO 932 BY 1 STEP 54 0 ;

COMPONENTS 12 ;
    - g_lane\[0\].u_lane.u_corner_turn.u_ram.u_macro fakeram_256x128 + FIXED ( 118708 98496 ) N ;
    - g_lane\[0\].u_lane.u_kernel_multiplier.u_bank.u_macro fakeram_256x128 + FIXED ( 46481 98496 ) N ;
    - g_lane\[1\].u_lane.u_corner_turn.u_ram.u_macro fakeram_256x128 + FIXED ( 118708 2160 ) FS ;
    - g_lane\[1\].u_lane.u_kernel_multiplier.u_bank.u_macro fakeram_256x128 + FIXED ( 46481 2160 ) N ;
    - u_detect_accumulate.u_ram.u_macro fakeram_256x128 + FIXED ( 170120 50304 ) N ;
    - u_mask_spectrum.u_ram.u_macro fakeram_256x128 + FIXED ( 4320 50304 ) FN ;
    - u_tile_buffer.u_ping0.u_macro fakeram7_256x32 + FIXED ( 4320 134304 ) FN ;
    - u_tile_buffer.u_ping1.u_macro fakeram7_256x32 + FIXED ( 4320 8304 ) FN ;
    - g_lane\[0\].u_lane.in_first$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 85644 99090 ) FS ;
    - g_lane\[0\].u_lane.in_im\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ( 77598 112590 ) FS ;
    - g_lane\[0\].u_lane.in_im\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 75600 103410 ) FS ;
    - g_lane\[0\].u_lane.in_im\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 76680 106380 ) N ;
END COMPONENTS

PINS 246 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -90404 ) ( 800 90405 )
        + LAYER M9 ( -22400 -90404 ) ( -20800 90405 )
        + LAYER M9 ( -44000 -90404 ) ( -42400 90405 )
        + LAYER M9 ( -65600 -90404 ) ( -64000 90405 )
        + LAYER M9 ( -87200 -90404 ) ( -85600 90405 )
        + LAYER M9 ( -108800 -90404 ) ( -107200 90405 )
        + LAYER M9 ( -130400 -90404 ) ( -128800 90405 )
        + LAYER M9 ( -152000 -90404 ) ( -150400 90405 )
        + LAYER M9 ( -173600 -90404 ) ( -172000 90405 )
        + FIXED ( 184320 92555 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -90189 ) ( 800 90189 )
        + LAYER M9 ( -22400 -90189 ) ( -20800 90189 )
        + LAYER M9 ( -44000 -90189 ) ( -42400 90189 )
        + LAYER M9 ( -65600 -90189 ) ( -64000 90189 )
        + LAYER M9 ( -87200 -90189 ) ( -85600 90189 )
        + LAYER M9 ( -108800 -90189 ) ( -107200 90189 )
        + LAYER M9 ( -130400 -90189 ) ( -128800 90189 )
        + LAYER M9 ( -152000 -90189 ) ( -150400 90189 )
        + LAYER M9 ( -173600 -90189 ) ( -172000 90189 )
        + FIXED ( 181120 92340 ) N ;
    - ahb_addr[0] + NET ahb_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 85164 42 ) N ;
    - ahb_addr[10] + NET ahb_addr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 79836 42 ) N ;
    - ahb_addr[11] + NET ahb_addr[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 79308 42 ) N ;
    - ahb_addr[12] + NET ahb_addr[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 78780 42 ) N ;
    - ahb_addr[13] + NET ahb_addr[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 78252 42 ) N ;
    - ahb_addr[14] + NET ahb_addr[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 77724 42 ) N ;
    - ahb_addr[15] + NET ahb_addr[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 77196 42 ) N ;
    - ahb_addr[1] + NET ahb_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 84636 42 ) N ;
    - ahb_addr[2] + NET ahb_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 84108 42 ) N ;
    - ahb_addr[3] + NET ahb_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 83580 42 ) N ;
    - ahb_addr[4] + NET ahb_addr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 83052 42 ) N ;
    - ahb_addr[5] + NET ahb_addr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 82524 42 ) N ;
    - ahb_addr[6] + NET ahb_addr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 81996 42 ) N ;
    - ahb_addr[7] + NET ahb_addr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 81468 42 ) N ;
    - ahb_addr[8] + NET ahb_addr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 80892 42 ) N ;
    - ahb_addr[9] + NET ahb_addr[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 80364 42 ) N ;
    - ahb_rdata[0] + NET ahb_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 119292 42 ) N ;
    - ahb_rdata[10] + NET ahb_rdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 113964 42 ) N ;
    - ahb_rdata[11] + NET ahb_rdata[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 113436 42 ) N ;
    - ahb_rdata[12] + NET ahb_rdata[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 112908 42 ) N ;
    - ahb_rdata[13] + NET ahb_rdata[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 112380 42 ) N ;
    - ahb_rdata[14] + NET ahb_rdata[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 111852 42 ) N ;
    - ahb_rdata[15] + NET ahb_rdata[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 111324 42 ) N ;
    - ahb_rdata[16] + NET ahb_rdata[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 110796 42 ) N ;
    - ahb_rdata[17] + NET ahb_rdata[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 110268 42 ) N ;
    - ahb_rdata[18] + NET ahb_rdata[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 109692 42 ) N ;
    - ahb_rdata[19] + NET ahb_rdata[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 109164 42 ) N ;
    - ahb_rdata[1] + NET ahb_rdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 118764 42 ) N ;
    - ahb_rdata[20] + NET ahb_rdata[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 108636 42 ) N ;
    - ahb_rdata[21] + NET ahb_rdata[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 108108 42 ) N ;
    - ahb_rdata[22] + NET ahb_rdata[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 107580 42 ) N ;
    - ahb_rdata[23] + NET ahb_rdata[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 107052 42 ) N ;
    - ahb_rdata[24] + NET ahb_rdata[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 106524 42 ) N ;
    - ahb_rdata[25] + NET ahb_rdata[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 105996 42 ) N ;
    - ahb_rdata[26] + NET ahb_rdata[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 105468 42 ) N ;
    - ahb_rdata[27] + NET ahb_rdata[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104892 42 ) N ;
    - ahb_rdata[28] + NET ahb_rdata[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104364 42 ) N ;
    - ahb_rdata[29] + NET ahb_rdata[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 103836 42 ) N ;
    - ahb_rdata[2] + NET ahb_rdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 118236 42 ) N ;
    - ahb_rdata[30] + NET ahb_rdata[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 103308 42 ) N ;
    - ahb_rdata[31] + NET ahb_rdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 102780 42 ) N ;
    - ahb_rdata[3] + NET ahb_rdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 117708 42 ) N ;
    - ahb_rdata[4] + NET ahb_rdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 117180 42 ) N ;
    - ahb_rdata[5] + NET ahb_rdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 116652 42 ) N ;
    - ahb_rdata[6] + NET ahb_rdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 116124 42 ) N ;
    - ahb_rdata[7] + NET ahb_rdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 115596 42 ) N ;
    - ahb_rdata[8] + NET ahb_rdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 115068 42 ) N ;
    - ahb_rdata[9] + NET ahb_rdata[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 114492 42 ) N ;
    - ahb_ready + NET ahb_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 72924 42 ) N ;
    - ahb_readyout + NET ahb_readyout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 73452 42 ) N ;
    - ahb_resp + NET ahb_resp + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 73980 42 ) N ;
    - ahb_sel + NET ahb_sel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 71868 42 ) N ;
    - ahb_size[0] + NET ahb_size[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 76668 42 ) N ;
    - ahb_size[1] + NET ahb_size[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 76092 42 ) N ;
    - ahb_size[2] + NET ahb_size[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 75564 42 ) N ;
    - ahb_trans[0] + NET ahb_trans[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 75036 42 ) N ;
    - ahb_trans[1] + NET ahb_trans[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 74508 42 ) N ;
    - ahb_wdata[0] + NET ahb_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 102252 42 ) N ;
    - ahb_wdata[10] + NET ahb_wdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 96924 42 ) N ;
    - ahb_wdata[11] + NET ahb_wdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 96396 42 ) N ;
    - ahb_wdata[12] + NET ahb_wdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 95868 42 ) N ;
    - ahb_wdata[13] + NET ahb_wdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 95292 42 ) N ;
    - ahb_wdata[14] + NET ahb_wdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 94764 42 ) N ;
    - ahb_wdata[15] + NET ahb_wdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 94236 42 ) N ;
    - ahb_wdata[16] + NET ahb_wdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 93708 42 ) N ;
    - ahb_wdata[17] + NET ahb_wdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 93180 42 ) N ;
    - ahb_wdata[18] + NET ahb_wdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 92652 42 ) N ;
    - ahb_wdata[19] + NET ahb_wdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 92124 42 ) N ;
    - ahb_wdata[1] + NET ahb_wdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 101724 42 ) N ;
    - ahb_wdata[20] + NET ahb_wdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 91596 42 ) N ;
    - ahb_wdata[21] + NET ahb_wdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 91068 42 ) N ;
    - ahb_wdata[22] + NET ahb_wdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 90492 42 ) N ;
    - ahb_wdata[23] + NET ahb_wdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 89964 42 ) N ;
    - ahb_wdata[24] + NET ahb_wdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 89436 42 ) N ;
    - ahb_wdata[25] + NET ahb_wdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 88908 42 ) N ;
    - ahb_wdata[26] + NET ahb_wdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 88380 42 ) N ;
    - ahb_wdata[27] + NET ahb_wdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 87852 42 ) N ;
    - ahb_wdata[28] + NET ahb_wdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 87324 42 ) N ;
    - ahb_wdata[29] + NET ahb_wdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 86796 42 ) N ;
    - ahb_wdata[2] + NET ahb_wdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 101196 42 ) N ;
    - ahb_wdata[30] + NET ahb_wdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 86268 42 ) N ;
    - ahb_wdata[31] + NET ahb_wdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 85692 42 ) N ;
    - ahb_wdata[3] + NET ahb_wdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 100668 42 ) N ;
    - ahb_wdata[4] + NET ahb_wdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 100092 42 ) N ;
    - ahb_wdata[5] + NET ahb_wdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 99564 42 ) N ;
    - ahb_wdata[6] + NET ahb_wdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 99036 42 ) N ;
    - ahb_wdata[7] + NET ahb_wdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 98508 42 ) N ;
    - ahb_wdata[8] + NET ahb_wdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 97980 42 ) N ;
    - ahb_wdata[9] + NET ahb_wdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 97452 42 ) N ;
    - ahb_write + NET ahb_write + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 72396 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 70812 42 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 69852 42 ) N ;
    - hresetn + NET hresetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 70332 42 ) N ;
    - image_out_data[0] + NET image_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 133692 ) N ;
    - image_out_data[10] + NET image_out_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 120972 ) N ;
    - image_out_data[11] + NET image_out_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 119724 ) N ;
    - image_out_data[12] + NET image_out_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 118428 ) N ;
    - image_out_data[13] + NET image_out_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 117180 ) N ;
    - image_out_data[14] + NET image_out_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 115884 ) N ;
    - image_out_data[15] + NET image_out_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 114636 ) N ;
    - image_out_data[16] + NET image_out_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 113340 ) N ;
    - image_out_data[17] + NET image_out_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 112044 ) N ;
    - image_out_data[18] + NET image_out_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 110796 ) N ;
    - image_out_data[19] + NET image_out_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 109500 ) N ;
    - image_out_data[1] + NET image_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 132444 ) N ;
    - image_out_data[20] + NET image_out_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 108252 ) N ;
    - image_out_data[21] + NET image_out_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 106956 ) N ;
    - image_out_data[22] + NET image_out_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 105708 ) N ;
    - image_out_data[23] + NET image_out_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 104412 ) N ;
    - image_out_data[24] + NET image_out_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 103164 ) N ;
    - image_out_data[25] + NET image_out_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 101868 ) N ;
    - image_out_data[26] + NET image_out_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 100620 ) N ;
    - image_out_data[27] + NET image_out_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 99324 ) N ;
    - image_out_data[28] + NET image_out_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 98076 ) N ;
    - image_out_data[29] + NET image_out_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 96780 ) N ;
    - image_out_data[2] + NET image_out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 131148 ) N ;
    - image_out_data[30] + NET image_out_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 95532 ) N ;
    - image_out_data[31] + NET image_out_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 94236 ) N ;
    - image_out_data[32] + NET image_out_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 92988 ) N ;
    - image_out_data[33] + NET image_out_data[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 91692 ) N ;
    - image_out_data[34] + NET image_out_data[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 90444 ) N ;
    - image_out_data[35] + NET image_out_data[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 89148 ) N ;
    - image_out_data[36] + NET image_out_data[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 87900 ) N ;
    - image_out_data[37] + NET image_out_data[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 86604 ) N ;
    - image_out_data[38] + NET image_out_data[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 85356 ) N ;
    - image_out_data[39] + NET image_out_data[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 84060 ) N ;
    - image_out_data[3] + NET image_out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 129900 ) N ;
    - image_out_data[40] + NET image_out_data[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 82812 ) N ;
    - image_out_data[41] + NET image_out_data[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 81516 ) N ;
    - image_out_data[42] + NET image_out_data[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 80268 ) N ;
    - image_out_data[43] + NET image_out_data[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 78972 ) N ;
    - image_out_data[44] + NET image_out_data[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 77724 ) N ;
    - image_out_data[45] + NET image_out_data[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 76428 ) N ;
    - image_out_data[46] + NET image_out_data[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 75180 ) N ;
    - image_out_data[47] + NET image_out_data[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 73884 ) N ;
    - image_out_data[48] + NET image_out_data[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 72636 ) N ;
    - image_out_data[49] + NET image_out_data[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 71340 ) N ;
    - image_out_data[4] + NET image_out_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 128604 ) N ;
    - image_out_data[50] + NET image_out_data[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 70044 ) N ;
    - image_out_data[51] + NET image_out_data[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 68796 ) N ;
    - image_out_data[52] + NET image_out_data[52] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 67500 ) N ;
    - image_out_data[53] + NET image_out_data[53] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 66252 ) N ;
    - image_out_data[54] + NET image_out_data[54] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 64956 ) N ;
    - image_out_data[55] + NET image_out_data[55] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 63708 ) N ;
    - image_out_data[56] + NET image_out_data[56] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 62412 ) N ;
    - image_out_data[57] + NET image_out_data[57] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 61164 ) N ;
    - image_out_data[58] + NET image_out_data[58] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 59868 ) N ;
    - image_out_data[59] + NET image_out_data[59] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 58620 ) N ;
    - image_out_data[5] + NET image_out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 127356 ) N ;
    - image_out_data[60] + NET image_out_data[60] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 57324 ) N ;
    - image_out_data[61] + NET image_out_data[61] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 56076 ) N ;
    - image_out_data[62] + NET image_out_data[62] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 54780 ) N ;
    - image_out_data[63] + NET image_out_data[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 53532 ) N ;
    - image_out_data[6] + NET image_out_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 126060 ) N ;
    - image_out_data[7] + NET image_out_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 124812 ) N ;
    - image_out_data[8] + NET image_out_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 123516 ) N ;
    - image_out_data[9] + NET image_out_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 122268 ) N ;
    - image_out_ready + NET image_out_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 52236 ) N ;
    - image_out_valid + NET image_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 191118 50988 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 71340 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60156 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 69036 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 67932 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 66780 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 65676 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 64572 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 63468 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 62364 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 61260 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 129036 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 127932 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 126780 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 125676 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 124572 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 123468 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 122364 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 121260 42 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 120156 42 ) N ;
    - tile_in_data[0] + NET tile_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 175068 ) N ;
    - tile_in_data[10] + NET tile_in_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 149628 ) N ;
    - tile_in_data[11] + NET tile_in_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 147084 ) N ;
    - tile_in_data[12] + NET tile_in_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 144540 ) N ;
    - tile_in_data[13] + NET tile_in_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 141996 ) N ;
    - tile_in_data[14] + NET tile_in_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 139452 ) N ;
    - tile_in_data[15] + NET tile_in_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 136908 ) N ;
    - tile_in_data[16] + NET tile_in_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 134364 ) N ;
    - tile_in_data[17] + NET tile_in_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 131772 ) N ;
    - tile_in_data[18] + NET tile_in_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 129228 ) N ;
    - tile_in_data[19] + NET tile_in_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 126684 ) N ;
    - tile_in_data[1] + NET tile_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 172524 ) N ;
    - tile_in_data[20] + NET tile_in_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 124140 ) N ;
    - tile_in_data[21] + NET tile_in_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 121596 ) N ;
    - tile_in_data[22] + NET tile_in_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 119052 ) N ;
    - tile_in_data[23] + NET tile_in_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 116508 ) N ;
    - tile_in_data[24] + NET tile_in_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 113964 ) N ;
    - tile_in_data[25] + NET tile_in_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 111420 ) N ;
    - tile_in_data[26] + NET tile_in_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 108876 ) N ;
    - tile_in_data[27] + NET tile_in_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 106332 ) N ;
    - tile_in_data[28] + NET tile_in_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 103788 ) N ;
    - tile_in_data[29] + NET tile_in_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 101244 ) N ;
    - tile_in_data[2] + NET tile_in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 169980 ) N ;
    - tile_in_data[30] + NET tile_in_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 98700 ) N ;
    - tile_in_data[31] + NET tile_in_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 96156 ) N ;
    - tile_in_data[32] + NET tile_in_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 93612 ) N ;
    - tile_in_data[33] + NET tile_in_data[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 91068 ) N ;
    - tile_in_data[34] + NET tile_in_data[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 88524 ) N ;
    - tile_in_data[35] + NET tile_in_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 85980 ) N ;
    - tile_in_data[36] + NET tile_in_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 83436 ) N ;
    - tile_in_data[37] + NET tile_in_data[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 80892 ) N ;
    - tile_in_data[38] + NET tile_in_data[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 78348 ) N ;
    - tile_in_data[39] + NET tile_in_data[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 75804 ) N ;
    - tile_in_data[3] + NET tile_in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 167436 ) N ;
    - tile_in_data[40] + NET tile_in_data[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 73260 ) N ;
    - tile_in_data[41] + NET tile_in_data[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 70716 ) N ;
    - tile_in_data[42] + NET tile_in_data[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 68172 ) N ;
    - tile_in_data[43] + NET tile_in_data[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 65628 ) N ;
    - tile_in_data[44] + NET tile_in_data[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 63084 ) N ;
    - tile_in_data[45] + NET tile_in_data[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 60540 ) N ;
    - tile_in_data[46] + NET tile_in_data[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 57996 ) N ;
    - tile_in_data[47] + NET tile_in_data[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 55452 ) N ;
    - tile_in_data[48] + NET tile_in_data[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 52908 ) N ;
    - tile_in_data[49] + NET tile_in_data[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 50364 ) N ;
    - tile_in_data[4] + NET tile_in_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 164892 ) N ;
    - tile_in_data[50] + NET tile_in_data[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 47772 ) N ;
    - tile_in_data[51] + NET tile_in_data[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 45228 ) N ;
    - tile_in_data[52] + NET tile_in_data[52] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 42684 ) N ;
    - tile_in_data[53] + NET tile_in_data[53] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 40140 ) N ;
    - tile_in_data[54] + NET tile_in_data[54] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 37596 ) N ;
    - tile_in_data[55] + NET tile_in_data[55] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 35052 ) N ;
    - tile_in_data[56] + NET tile_in_data[56] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 32508 ) N ;
    - tile_in_data[57] + NET tile_in_data[57] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 29964 ) N ;
    - tile_in_data[58] + NET tile_in_data[58] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 27420 ) N ;
    - tile_in_data[59] + NET tile_in_data[59] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 24876 ) N ;
    - tile_in_data[5] + NET tile_in_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 90000 40 ) N ;
    - tile_in_data[60] + NET tile_in_data[60] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 22332 ) N ;
    - tile_in_data[61] + NET tile_in_data[61] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 19788 ) N ;
    - tile_in_data[62] + NET tile_in_data[62] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 17244 ) N ;
    - tile_in_data[63] + NET tile_in_data[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 14700 ) N ;
    - tile_in_data[6] + NET tile_in_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 159804 ) N ;
    - tile_in_data[7] + NET tile_in_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 157260 ) N ;
    - tile_in_data[8] + NET tile_in_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 154716 ) N ;
    - tile_in_data[9] + NET tile_in_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 152172 ) N ;
    - tile_in_ready + NET tile_in_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 12156 ) N ;
    - tile_in_valid + NET tile_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 9612 ) N ;
END PINS

BLOCKAGES 24 ;
    - LAYER M7 RECT ( 0 0 ) ( 4096 184680 ) ;
    - LAYER M7 RECT ( 12288 0 ) ( 16384 184680 ) ;
    - LAYER M7 RECT ( 24576 0 ) ( 28672 184680 ) ;
    - LAYER M7 RECT ( 36864 0 ) ( 40960 184680 ) ;
    - LAYER M7 RECT ( 49152 0 ) ( 53248 184680 ) ;
    - LAYER M7 RECT ( 61440 0 ) ( 65536 184680 ) ;
    - LAYER M7 RECT ( 73728 0 ) ( 77824 184680 ) ;
    - LAYER M7 RECT ( 86016 0 ) ( 90112 184680 ) ;
    - LAYER M7 RECT ( 98304 0 ) ( 102400 184680 ) ;
    - LAYER M7 RECT ( 110592 0 ) ( 114688 184680 ) ;
    - LAYER M7 RECT ( 122880 0 ) ( 126976 184680 ) ;
    - LAYER M7 RECT ( 135168 0 ) ( 139264 184680 ) ;
    - LAYER M7 RECT ( 147456 0 ) ( 151552 184680 ) ;
    - LAYER M7 RECT ( 159744 0 ) ( 163840 184680 ) ;
    - LAYER M7 RECT ( 172032 0 ) ( 176128 184680 ) ;
    - LAYER M7 RECT ( 184320 0 ) ( 188416 184680 ) ;
    - PLACEMENT + SOFT RECT ( 12680 8304 ) ( 17000 50304 ) ;
    - PLACEMENT + SOFT RECT ( 12680 134304 ) ( 17000 176304 ) ;
    - PLACEMENT + SOFT RECT ( 21040 50304 ) ( 25360 134304 ) ;
    - PLACEMENT + SOFT RECT ( 42161 2160 ) ( 46481 86160 ) ;
    - PLACEMENT + SOFT RECT ( 42161 98496 ) ( 46481 182496 ) ;
    - PLACEMENT + SOFT RECT ( 114388 2160 ) ( 118708 86160 ) ;
    - PLACEMENT + SOFT RECT ( 114388 98496 ) ( 118708 182496 ) ;
    - PLACEMENT + SOFT RECT ( 165800 50304 ) ( 170120 134304 ) ;
END BLOCKAGES

NETS 1 ;
    - scan_en ( PIN scan_en ) ( g_lane\[0\].u_lane.in_first$_DFFE_PP_ SE ) ( g_lane\[0\].u_lane.in_im\[0\]$_DFF_P_ SE ) ( g_lane\[0\].u_lane.in_im\[10\]$_DFF_P_ SE ) ( g_lane\[0\].u_lane.in_im\[11\]$_DFF_P_ SE ) + USE SIGNAL ;
END NETS

END DESIGN

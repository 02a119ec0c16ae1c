# Written by tests/checks/make_inputs.tcl
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsh_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 93288 157140 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1687 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 1687 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 1687 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 1687 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 1687 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 1687 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 1687 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 1687 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 1687 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 1687 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 1687 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 1687 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 1687 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 1687 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 1687 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 1687 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 1687 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 1687 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 1687 BY 1 STEP 54 0 ;
ROW ROW_573 asap7sc7p5t 1080 155790 FS DO 1687 BY 1 STEP 54 0 ;
TRACKS X 116 DO 1165 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 1963 STEP 80 LAYER Pad ;
TRACKS X 116 DO 1165 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 1963 STEP 80 LAYER M9 ;
TRACKS X 116 DO 1165 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 1963 STEP 80 LAYER M8 ;
TRACKS X 16 DO 1458 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 2455 STEP 64 LAYER M7 ;
TRACKS X 60 DO 1942 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 2455 STEP 64 LAYER M6 ;
TRACKS X 12 DO 1944 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 3274 STEP 48 LAYER M5 ;
TRACKS X 45 DO 2590 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 3274 STEP 48 LAYER M4 ;
TRACKS X 9 DO 2591 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 4365 STEP 36 LAYER M3 ;
TRACKS X 9 DO 2591 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2591 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2591 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2591 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2591 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2591 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2591 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 582 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 582 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 582 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 582 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 582 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 582 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 581 STEP 270 LAYER M2 ;
TRACKS X 9 DO 2591 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 4365 STEP 36 LAYER M1 ;
COMPONENTS 13 ;
    - flop_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 30000 10800 ) N ;
    - flop_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 32160 10800 ) N ;
    - flop_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 34320 10800 ) N ;
    - flop_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 36480 10800 ) N ;
    - flop_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 38640 10800 ) N ;
    - flop_2_1 SDFHx1_ASAP7_75t_R + PLACED ( 40800 10800 ) N ;
    - flop_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 42960 10800 ) N ;
    - flop_3_1 SDFHx1_ASAP7_75t_R + PLACED ( 45120 10800 ) N ;
    - u_arrival.u_bank.u_macro fakeram7_256x34 + FIXED ( 83214 21840 ) N ;
    - u_result.bank\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 75438 105840 ) N ;
    - u_result.bank\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 75438 63840 ) N ;
    - u_sorted.bank\[0\].u_sram.u_macro fakeram_256x64 + PLACED ( 1080 105840 ) N ;
    - u_sorted.bank\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 1080 63840 ) FN ;
END COMPONENTS
PINS 190 ;
    - bc_data[0] + NET bc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 92268 157098 ) N ;
    - bc_data[10] + NET bc_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 92172 157098 ) N ;
    - bc_data[11] + NET bc_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 92076 157098 ) N ;
    - bc_data[12] + NET bc_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 91980 157098 ) N ;
    - bc_data[13] + NET bc_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 91884 157098 ) N ;
    - bc_data[14] + NET bc_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 91788 157098 ) N ;
    - bc_data[15] + NET bc_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 91692 157098 ) N ;
    - bc_data[16] + NET bc_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 91596 157098 ) N ;
    - bc_data[17] + NET bc_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 91500 157098 ) N ;
    - bc_data[18] + NET bc_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 91404 157098 ) N ;
    - bc_data[19] + NET bc_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 91308 157098 ) N ;
    - bc_data[1] + NET bc_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 91212 157098 ) N ;
    - bc_data[20] + NET bc_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 91116 157098 ) N ;
    - bc_data[21] + NET bc_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 91020 157098 ) N ;
    - bc_data[22] + NET bc_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90924 157098 ) N ;
    - bc_data[23] + NET bc_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90828 157098 ) N ;
    - bc_data[24] + NET bc_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90732 157098 ) N ;
    - bc_data[25] + NET bc_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90636 157098 ) N ;
    - bc_data[26] + NET bc_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90540 157098 ) N ;
    - bc_data[27] + NET bc_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90444 157098 ) N ;
    - bc_data[28] + NET bc_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90348 157098 ) N ;
    - bc_data[29] + NET bc_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90252 157098 ) N ;
    - bc_data[2] + NET bc_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90156 157098 ) N ;
    - bc_data[30] + NET bc_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90060 157098 ) N ;
    - bc_data[31] + NET bc_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 89964 157098 ) N ;
    - bc_data[32] + NET bc_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 89868 157098 ) N ;
    - bc_data[33] + NET bc_data[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 89772 157098 ) N ;
    - bc_data[34] + NET bc_data[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 89676 157098 ) N ;
    - bc_data[35] + NET bc_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 89580 157098 ) N ;
    - bc_data[36] + NET bc_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 89484 157098 ) N ;
    - bc_data[37] + NET bc_data[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 89388 157098 ) N ;
    - bc_data[38] + NET bc_data[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 89292 157098 ) N ;
    - bc_data[39] + NET bc_data[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 89196 157098 ) N ;
    - bc_data[3] + NET bc_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 89100 157098 ) N ;
    - bc_data[4] + NET bc_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 89004 157098 ) N ;
    - bc_data[5] + NET bc_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 88908 157098 ) N ;
    - bc_data[6] + NET bc_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 88812 157098 ) N ;
    - bc_data[7] + NET bc_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 88716 157098 ) N ;
    - bc_data[8] + NET bc_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 88620 157098 ) N ;
    - bc_data[9] + NET bc_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 88524 157098 ) N ;
    - bc_last + NET bc_last + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63372 157098 ) N ;
    - bc_ready + NET bc_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 88428 157098 ) N ;
    - bc_valid + NET bc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62316 157098 ) N ;
    - cfg_proj[0] + NET cfg_proj[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 88332 157098 ) N ;
    - cfg_proj[10] + NET cfg_proj[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 88236 157098 ) N ;
    - cfg_proj[11] + NET cfg_proj[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 88140 157098 ) N ;
    - cfg_proj[12] + NET cfg_proj[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 88044 157098 ) N ;
    - cfg_proj[13] + NET cfg_proj[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 87948 157098 ) N ;
    - cfg_proj[14] + NET cfg_proj[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 87852 157098 ) N ;
    - cfg_proj[15] + NET cfg_proj[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 87756 157098 ) N ;
    - cfg_proj[16] + NET cfg_proj[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 87660 157098 ) N ;
    - cfg_proj[17] + NET cfg_proj[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 87564 157098 ) N ;
    - cfg_proj[18] + NET cfg_proj[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 87468 157098 ) N ;
    - cfg_proj[19] + NET cfg_proj[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 87372 157098 ) N ;
    - cfg_proj[1] + NET cfg_proj[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 87276 157098 ) N ;
    - cfg_proj[20] + NET cfg_proj[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 87180 157098 ) N ;
    - cfg_proj[21] + NET cfg_proj[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 87084 157098 ) N ;
    - cfg_proj[22] + NET cfg_proj[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 86988 157098 ) N ;
    - cfg_proj[23] + NET cfg_proj[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 86892 157098 ) N ;
    - cfg_proj[24] + NET cfg_proj[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 86796 157098 ) N ;
    - cfg_proj[25] + NET cfg_proj[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 86700 157098 ) N ;
    - cfg_proj[26] + NET cfg_proj[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 86604 157098 ) N ;
    - cfg_proj[27] + NET cfg_proj[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 86508 157098 ) N ;
    - cfg_proj[28] + NET cfg_proj[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 86412 157098 ) N ;
    - cfg_proj[29] + NET cfg_proj[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 86316 157098 ) N ;
    - cfg_proj[2] + NET cfg_proj[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 86220 157098 ) N ;
    - cfg_proj[30] + NET cfg_proj[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 86124 157098 ) N ;
    - cfg_proj[31] + NET cfg_proj[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 86028 157098 ) N ;
    - cfg_proj[32] + NET cfg_proj[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 85932 157098 ) N ;
    - cfg_proj[33] + NET cfg_proj[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 85836 157098 ) N ;
    - cfg_proj[34] + NET cfg_proj[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 85740 157098 ) N ;
    - cfg_proj[35] + NET cfg_proj[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 85644 157098 ) N ;
    - cfg_proj[36] + NET cfg_proj[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 85548 157098 ) N ;
    - cfg_proj[37] + NET cfg_proj[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 85452 157098 ) N ;
    - cfg_proj[38] + NET cfg_proj[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 85356 157098 ) N ;
    - cfg_proj[39] + NET cfg_proj[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 85260 157098 ) N ;
    - cfg_proj[3] + NET cfg_proj[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 85164 157098 ) N ;
    - cfg_proj[40] + NET cfg_proj[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 85068 157098 ) N ;
    - cfg_proj[41] + NET cfg_proj[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 84972 157098 ) N ;
    - cfg_proj[42] + NET cfg_proj[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 84876 157098 ) N ;
    - cfg_proj[43] + NET cfg_proj[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 84780 157098 ) N ;
    - cfg_proj[44] + NET cfg_proj[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 84684 157098 ) N ;
    - cfg_proj[45] + NET cfg_proj[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 84588 157098 ) N ;
    - cfg_proj[46] + NET cfg_proj[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 84492 157098 ) N ;
    - cfg_proj[47] + NET cfg_proj[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 84396 157098 ) N ;
    - cfg_proj[4] + NET cfg_proj[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 84300 157098 ) N ;
    - cfg_proj[5] + NET cfg_proj[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 84204 157098 ) N ;
    - cfg_proj[6] + NET cfg_proj[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 84108 157098 ) N ;
    - cfg_proj[7] + NET cfg_proj[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 84012 157098 ) N ;
    - cfg_proj[8] + NET cfg_proj[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 83916 157098 ) N ;
    - cfg_proj[9] + NET cfg_proj[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 83820 157098 ) N ;
    - cfg_shift[0] + NET cfg_shift[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 83724 157098 ) N ;
    - cfg_shift[1] + NET cfg_shift[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 83628 157098 ) N ;
    - cfg_shift[2] + NET cfg_shift[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 83532 157098 ) N ;
    - cfg_shift[3] + NET cfg_shift[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 83436 157098 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62412 157098 ) N ;
    - rd_addr[0] + NET rd_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 83340 157098 ) N ;
    - rd_addr[1] + NET rd_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 83244 157098 ) N ;
    - rd_addr[2] + NET rd_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 83148 157098 ) N ;
    - rd_addr[3] + NET rd_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 83052 157098 ) N ;
    - rd_addr[4] + NET rd_addr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 82956 157098 ) N ;
    - rd_addr[5] + NET rd_addr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 82860 157098 ) N ;
    - rd_addr[6] + NET rd_addr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 82764 157098 ) N ;
    - rd_addr[7] + NET rd_addr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 82668 157098 ) N ;
    - rd_bank + NET rd_bank + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 82572 157098 ) N ;
    - rd_data[0] + NET rd_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 82476 157098 ) N ;
    - rd_data[10] + NET rd_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 82380 157098 ) N ;
    - rd_data[11] + NET rd_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 82284 157098 ) N ;
    - rd_data[12] + NET rd_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 82188 157098 ) N ;
    - rd_data[13] + NET rd_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 82092 157098 ) N ;
    - rd_data[14] + NET rd_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 81996 157098 ) N ;
    - rd_data[15] + NET rd_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 81900 157098 ) N ;
    - rd_data[16] + NET rd_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 81804 157098 ) N ;
    - rd_data[17] + NET rd_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 81708 157098 ) N ;
    - rd_data[18] + NET rd_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 81612 157098 ) N ;
    - rd_data[19] + NET rd_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 81516 157098 ) N ;
    - rd_data[1] + NET rd_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 81420 157098 ) N ;
    - rd_data[20] + NET rd_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 81324 157098 ) N ;
    - rd_data[21] + NET rd_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 81228 157098 ) N ;
    - rd_data[22] + NET rd_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 81132 157098 ) N ;
    - rd_data[23] + NET rd_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 81036 157098 ) N ;
    - rd_data[24] + NET rd_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80940 157098 ) N ;
    - rd_data[25] + NET rd_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80844 157098 ) N ;
    - rd_data[26] + NET rd_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80748 157098 ) N ;
    - rd_data[27] + NET rd_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80652 157098 ) N ;
    - rd_data[28] + NET rd_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80556 157098 ) N ;
    - rd_data[29] + NET rd_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80460 157098 ) N ;
    - rd_data[2] + NET rd_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80364 157098 ) N ;
    - rd_data[30] + NET rd_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80268 157098 ) N ;
    - rd_data[31] + NET rd_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80172 157098 ) N ;
    - rd_data[32] + NET rd_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80076 157098 ) N ;
    - rd_data[33] + NET rd_data[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 79980 157098 ) N ;
    - rd_data[34] + NET rd_data[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 79884 157098 ) N ;
    - rd_data[35] + NET rd_data[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 79788 157098 ) N ;
    - rd_data[36] + NET rd_data[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 79692 157098 ) N ;
    - rd_data[37] + NET rd_data[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 79596 157098 ) N ;
    - rd_data[38] + NET rd_data[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 79500 157098 ) N ;
    - rd_data[39] + NET rd_data[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 79404 157098 ) N ;
    - rd_data[3] + NET rd_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 79308 157098 ) N ;
    - rd_data[40] + NET rd_data[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 79212 157098 ) N ;
    - rd_data[41] + NET rd_data[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 79116 157098 ) N ;
    - rd_data[42] + NET rd_data[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 79020 157098 ) N ;
    - rd_data[43] + NET rd_data[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 78924 157098 ) N ;
    - rd_data[44] + NET rd_data[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 78828 157098 ) N ;
    - rd_data[45] + NET rd_data[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 78732 157098 ) N ;
    - rd_data[46] + NET rd_data[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 78636 157098 ) N ;
    - rd_data[47] + NET rd_data[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 78540 157098 ) N ;
    - rd_data[48] + NET rd_data[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 78444 157098 ) N ;
    - rd_data[49] + NET rd_data[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 78348 157098 ) N ;
    - rd_data[4] + NET rd_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 78252 157098 ) N ;
    - rd_data[50] + NET rd_data[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 78156 157098 ) N ;
    - rd_data[51] + NET rd_data[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 78060 157098 ) N ;
    - rd_data[52] + NET rd_data[52] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 77964 157098 ) N ;
    - rd_data[53] + NET rd_data[53] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 77868 157098 ) N ;
    - rd_data[54] + NET rd_data[54] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 77772 157098 ) N ;
    - rd_data[55] + NET rd_data[55] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 77676 157098 ) N ;
    - rd_data[56] + NET rd_data[56] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 77580 157098 ) N ;
    - rd_data[57] + NET rd_data[57] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 77484 157098 ) N ;
    - rd_data[58] + NET rd_data[58] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 77388 157098 ) N ;
    - rd_data[59] + NET rd_data[59] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 77292 157098 ) N ;
    - rd_data[5] + NET rd_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 77196 157098 ) N ;
    - rd_data[60] + NET rd_data[60] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 77100 157098 ) N ;
    - rd_data[61] + NET rd_data[61] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 77004 157098 ) N ;
    - rd_data[62] + NET rd_data[62] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 76908 157098 ) N ;
    - rd_data[63] + NET rd_data[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 76812 157098 ) N ;
    - rd_data[6] + NET rd_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 76716 157098 ) N ;
    - rd_data[7] + NET rd_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 76620 157098 ) N ;
    - rd_data[8] + NET rd_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 76524 157098 ) N ;
    - rd_data[9] + NET rd_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 76428 157098 ) N ;
    - rd_en + NET rd_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 76332 157098 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 76236 157098 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62508 157098 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62604 157098 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62700 157098 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62796 157098 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62892 157098 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62988 157098 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63084 157098 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63180 157098 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63276 157098 ) N ;
    - seq_result_free + NET seq_result_free + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 76140 157098 ) N ;
    - seq_search_done + NET seq_search_done + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 76044 157098 ) N ;
    - seq_search_last[0] + NET seq_search_last[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 75948 157098 ) N ;
    - seq_search_last[1] + NET seq_search_last[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 75852 157098 ) N ;
    - seq_search_last[2] + NET seq_search_last[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 75756 157098 ) N ;
    - seq_search_last[3] + NET seq_search_last[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 75660 157098 ) N ;
    - seq_search_last[4] + NET seq_search_last[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 75564 157098 ) N ;
    - seq_search_last[5] + NET seq_search_last[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 75468 157098 ) N ;
    - seq_search_last[6] + NET seq_search_last[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 75372 157098 ) N ;
    - seq_search_last[7] + NET seq_search_last[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 75276 157098 ) N ;
END PINS
BLOCKAGES 10 ;
    - PLACEMENT + SOFT RECT ( 62938 82840 ) ( 63938 101340 ) ;
    - PLACEMENT + SOFT RECT ( 62938 124840 ) ( 63938 143340 ) ;
    - PLACEMENT + SOFT RECT ( 64938 82840 ) ( 65938 101340 ) ;
    - PLACEMENT + SOFT RECT ( 64938 124840 ) ( 65938 143340 ) ;
    - PLACEMENT + SOFT RECT ( 66938 82840 ) ( 67938 101340 ) ;
    - PLACEMENT + SOFT RECT ( 66938 124840 ) ( 67938 143340 ) ;
    - PLACEMENT + SOFT RECT ( 68938 82840 ) ( 69938 101340 ) ;
    - PLACEMENT + SOFT RECT ( 68938 124840 ) ( 69938 143340 ) ;
    - PLACEMENT + SOFT RECT ( 70938 82840 ) ( 71938 101340 ) ;
    - PLACEMENT + SOFT RECT ( 70938 124840 ) ( 71938 143340 ) ;
END BLOCKAGES
NETS 194 ;
    - bc_data[0] ( PIN bc_data[0] ) + USE SIGNAL ;
    - bc_data[10] ( PIN bc_data[10] ) + USE SIGNAL ;
    - bc_data[11] ( PIN bc_data[11] ) + USE SIGNAL ;
    - bc_data[12] ( PIN bc_data[12] ) + USE SIGNAL ;
    - bc_data[13] ( PIN bc_data[13] ) + USE SIGNAL ;
    - bc_data[14] ( PIN bc_data[14] ) + USE SIGNAL ;
    - bc_data[15] ( PIN bc_data[15] ) + USE SIGNAL ;
    - bc_data[16] ( PIN bc_data[16] ) + USE SIGNAL ;
    - bc_data[17] ( PIN bc_data[17] ) + USE SIGNAL ;
    - bc_data[18] ( PIN bc_data[18] ) + USE SIGNAL ;
    - bc_data[19] ( PIN bc_data[19] ) + USE SIGNAL ;
    - bc_data[1] ( PIN bc_data[1] ) + USE SIGNAL ;
    - bc_data[20] ( PIN bc_data[20] ) + USE SIGNAL ;
    - bc_data[21] ( PIN bc_data[21] ) + USE SIGNAL ;
    - bc_data[22] ( PIN bc_data[22] ) + USE SIGNAL ;
    - bc_data[23] ( PIN bc_data[23] ) + USE SIGNAL ;
    - bc_data[24] ( PIN bc_data[24] ) + USE SIGNAL ;
    - bc_data[25] ( PIN bc_data[25] ) + USE SIGNAL ;
    - bc_data[26] ( PIN bc_data[26] ) + USE SIGNAL ;
    - bc_data[27] ( PIN bc_data[27] ) + USE SIGNAL ;
    - bc_data[28] ( PIN bc_data[28] ) + USE SIGNAL ;
    - bc_data[29] ( PIN bc_data[29] ) + USE SIGNAL ;
    - bc_data[2] ( PIN bc_data[2] ) + USE SIGNAL ;
    - bc_data[30] ( PIN bc_data[30] ) + USE SIGNAL ;
    - bc_data[31] ( PIN bc_data[31] ) + USE SIGNAL ;
    - bc_data[32] ( PIN bc_data[32] ) + USE SIGNAL ;
    - bc_data[33] ( PIN bc_data[33] ) + USE SIGNAL ;
    - bc_data[34] ( PIN bc_data[34] ) + USE SIGNAL ;
    - bc_data[35] ( PIN bc_data[35] ) + USE SIGNAL ;
    - bc_data[36] ( PIN bc_data[36] ) + USE SIGNAL ;
    - bc_data[37] ( PIN bc_data[37] ) + USE SIGNAL ;
    - bc_data[38] ( PIN bc_data[38] ) + USE SIGNAL ;
    - bc_data[39] ( PIN bc_data[39] ) + USE SIGNAL ;
    - bc_data[3] ( PIN bc_data[3] ) + USE SIGNAL ;
    - bc_data[4] ( PIN bc_data[4] ) + USE SIGNAL ;
    - bc_data[5] ( PIN bc_data[5] ) + USE SIGNAL ;
    - bc_data[6] ( PIN bc_data[6] ) + USE SIGNAL ;
    - bc_data[7] ( PIN bc_data[7] ) + USE SIGNAL ;
    - bc_data[8] ( PIN bc_data[8] ) + USE SIGNAL ;
    - bc_data[9] ( PIN bc_data[9] ) + USE SIGNAL ;
    - bc_last ( PIN bc_last ) ( flop_3_1 D ) ( flop_2_1 D ) ( flop_1_1 D ) ( flop_0_1 D ) + USE SIGNAL ;
    - bc_ready ( PIN bc_ready ) + USE SIGNAL ;
    - bc_valid ( PIN bc_valid ) ( flop_3_0 D ) ( flop_2_0 D ) ( flop_1_0 D ) ( flop_0_0 D ) + USE SIGNAL ;
    - cfg_proj[0] ( PIN cfg_proj[0] ) + USE SIGNAL ;
    - cfg_proj[10] ( PIN cfg_proj[10] ) + USE SIGNAL ;
    - cfg_proj[11] ( PIN cfg_proj[11] ) + USE SIGNAL ;
    - cfg_proj[12] ( PIN cfg_proj[12] ) + USE SIGNAL ;
    - cfg_proj[13] ( PIN cfg_proj[13] ) + USE SIGNAL ;
    - cfg_proj[14] ( PIN cfg_proj[14] ) + USE SIGNAL ;
    - cfg_proj[15] ( PIN cfg_proj[15] ) + USE SIGNAL ;
    - cfg_proj[16] ( PIN cfg_proj[16] ) + USE SIGNAL ;
    - cfg_proj[17] ( PIN cfg_proj[17] ) + USE SIGNAL ;
    - cfg_proj[18] ( PIN cfg_proj[18] ) + USE SIGNAL ;
    - cfg_proj[19] ( PIN cfg_proj[19] ) + USE SIGNAL ;
    - cfg_proj[1] ( PIN cfg_proj[1] ) + USE SIGNAL ;
    - cfg_proj[20] ( PIN cfg_proj[20] ) + USE SIGNAL ;
    - cfg_proj[21] ( PIN cfg_proj[21] ) + USE SIGNAL ;
    - cfg_proj[22] ( PIN cfg_proj[22] ) + USE SIGNAL ;
    - cfg_proj[23] ( PIN cfg_proj[23] ) + USE SIGNAL ;
    - cfg_proj[24] ( PIN cfg_proj[24] ) + USE SIGNAL ;
    - cfg_proj[25] ( PIN cfg_proj[25] ) + USE SIGNAL ;
    - cfg_proj[26] ( PIN cfg_proj[26] ) + USE SIGNAL ;
    - cfg_proj[27] ( PIN cfg_proj[27] ) + USE SIGNAL ;
    - cfg_proj[28] ( PIN cfg_proj[28] ) + USE SIGNAL ;
    - cfg_proj[29] ( PIN cfg_proj[29] ) + USE SIGNAL ;
    - cfg_proj[2] ( PIN cfg_proj[2] ) + USE SIGNAL ;
    - cfg_proj[30] ( PIN cfg_proj[30] ) + USE SIGNAL ;
    - cfg_proj[31] ( PIN cfg_proj[31] ) + USE SIGNAL ;
    - cfg_proj[32] ( PIN cfg_proj[32] ) + USE SIGNAL ;
    - cfg_proj[33] ( PIN cfg_proj[33] ) + USE SIGNAL ;
    - cfg_proj[34] ( PIN cfg_proj[34] ) + USE SIGNAL ;
    - cfg_proj[35] ( PIN cfg_proj[35] ) + USE SIGNAL ;
    - cfg_proj[36] ( PIN cfg_proj[36] ) + USE SIGNAL ;
    - cfg_proj[37] ( PIN cfg_proj[37] ) + USE SIGNAL ;
    - cfg_proj[38] ( PIN cfg_proj[38] ) + USE SIGNAL ;
    - cfg_proj[39] ( PIN cfg_proj[39] ) + USE SIGNAL ;
    - cfg_proj[3] ( PIN cfg_proj[3] ) + USE SIGNAL ;
    - cfg_proj[40] ( PIN cfg_proj[40] ) + USE SIGNAL ;
    - cfg_proj[41] ( PIN cfg_proj[41] ) + USE SIGNAL ;
    - cfg_proj[42] ( PIN cfg_proj[42] ) + USE SIGNAL ;
    - cfg_proj[43] ( PIN cfg_proj[43] ) + USE SIGNAL ;
    - cfg_proj[44] ( PIN cfg_proj[44] ) + USE SIGNAL ;
    - cfg_proj[45] ( PIN cfg_proj[45] ) + USE SIGNAL ;
    - cfg_proj[46] ( PIN cfg_proj[46] ) + USE SIGNAL ;
    - cfg_proj[47] ( PIN cfg_proj[47] ) + USE SIGNAL ;
    - cfg_proj[4] ( PIN cfg_proj[4] ) + USE SIGNAL ;
    - cfg_proj[5] ( PIN cfg_proj[5] ) + USE SIGNAL ;
    - cfg_proj[6] ( PIN cfg_proj[6] ) + USE SIGNAL ;
    - cfg_proj[7] ( PIN cfg_proj[7] ) + USE SIGNAL ;
    - cfg_proj[8] ( PIN cfg_proj[8] ) + USE SIGNAL ;
    - cfg_proj[9] ( PIN cfg_proj[9] ) + USE SIGNAL ;
    - cfg_shift[0] ( PIN cfg_shift[0] ) + USE SIGNAL ;
    - cfg_shift[1] ( PIN cfg_shift[1] ) + USE SIGNAL ;
    - cfg_shift[2] ( PIN cfg_shift[2] ) + USE SIGNAL ;
    - cfg_shift[3] ( PIN cfg_shift[3] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( flop_3_1 CLK ) ( flop_3_0 CLK ) ( flop_2_1 CLK ) ( flop_2_0 CLK ) ( flop_1_1 CLK ) ( flop_1_0 CLK )
      ( flop_0_1 CLK ) ( flop_0_0 CLK ) + USE SIGNAL ;
    - link_0 ( flop_0_1 SI ) ( flop_0_0 QN ) + USE SIGNAL ;
    - link_1 ( flop_1_1 SI ) ( flop_1_0 QN ) + USE SIGNAL ;
    - link_2 ( flop_2_1 SI ) ( flop_2_0 QN ) + USE SIGNAL ;
    - link_3 ( flop_3_1 SI ) ( flop_3_0 QN ) + USE SIGNAL ;
    - rd_addr[0] ( PIN rd_addr[0] ) + USE SIGNAL ;
    - rd_addr[1] ( PIN rd_addr[1] ) + USE SIGNAL ;
    - rd_addr[2] ( PIN rd_addr[2] ) + USE SIGNAL ;
    - rd_addr[3] ( PIN rd_addr[3] ) + USE SIGNAL ;
    - rd_addr[4] ( PIN rd_addr[4] ) + USE SIGNAL ;
    - rd_addr[5] ( PIN rd_addr[5] ) + USE SIGNAL ;
    - rd_addr[6] ( PIN rd_addr[6] ) + USE SIGNAL ;
    - rd_addr[7] ( PIN rd_addr[7] ) + USE SIGNAL ;
    - rd_bank ( PIN rd_bank ) + USE SIGNAL ;
    - rd_data[0] ( PIN rd_data[0] ) + USE SIGNAL ;
    - rd_data[10] ( PIN rd_data[10] ) + USE SIGNAL ;
    - rd_data[11] ( PIN rd_data[11] ) + USE SIGNAL ;
    - rd_data[12] ( PIN rd_data[12] ) + USE SIGNAL ;
    - rd_data[13] ( PIN rd_data[13] ) + USE SIGNAL ;
    - rd_data[14] ( PIN rd_data[14] ) + USE SIGNAL ;
    - rd_data[15] ( PIN rd_data[15] ) + USE SIGNAL ;
    - rd_data[16] ( PIN rd_data[16] ) + USE SIGNAL ;
    - rd_data[17] ( PIN rd_data[17] ) + USE SIGNAL ;
    - rd_data[18] ( PIN rd_data[18] ) + USE SIGNAL ;
    - rd_data[19] ( PIN rd_data[19] ) + USE SIGNAL ;
    - rd_data[1] ( PIN rd_data[1] ) + USE SIGNAL ;
    - rd_data[20] ( PIN rd_data[20] ) + USE SIGNAL ;
    - rd_data[21] ( PIN rd_data[21] ) + USE SIGNAL ;
    - rd_data[22] ( PIN rd_data[22] ) + USE SIGNAL ;
    - rd_data[23] ( PIN rd_data[23] ) + USE SIGNAL ;
    - rd_data[24] ( PIN rd_data[24] ) + USE SIGNAL ;
    - rd_data[25] ( PIN rd_data[25] ) + USE SIGNAL ;
    - rd_data[26] ( PIN rd_data[26] ) + USE SIGNAL ;
    - rd_data[27] ( PIN rd_data[27] ) + USE SIGNAL ;
    - rd_data[28] ( PIN rd_data[28] ) + USE SIGNAL ;
    - rd_data[29] ( PIN rd_data[29] ) + USE SIGNAL ;
    - rd_data[2] ( PIN rd_data[2] ) + USE SIGNAL ;
    - rd_data[30] ( PIN rd_data[30] ) + USE SIGNAL ;
    - rd_data[31] ( PIN rd_data[31] ) + USE SIGNAL ;
    - rd_data[32] ( PIN rd_data[32] ) + USE SIGNAL ;
    - rd_data[33] ( PIN rd_data[33] ) + USE SIGNAL ;
    - rd_data[34] ( PIN rd_data[34] ) + USE SIGNAL ;
    - rd_data[35] ( PIN rd_data[35] ) + USE SIGNAL ;
    - rd_data[36] ( PIN rd_data[36] ) + USE SIGNAL ;
    - rd_data[37] ( PIN rd_data[37] ) + USE SIGNAL ;
    - rd_data[38] ( PIN rd_data[38] ) + USE SIGNAL ;
    - rd_data[39] ( PIN rd_data[39] ) + USE SIGNAL ;
    - rd_data[3] ( PIN rd_data[3] ) + USE SIGNAL ;
    - rd_data[40] ( PIN rd_data[40] ) + USE SIGNAL ;
    - rd_data[41] ( PIN rd_data[41] ) + USE SIGNAL ;
    - rd_data[42] ( PIN rd_data[42] ) + USE SIGNAL ;
    - rd_data[43] ( PIN rd_data[43] ) + USE SIGNAL ;
    - rd_data[44] ( PIN rd_data[44] ) + USE SIGNAL ;
    - rd_data[45] ( PIN rd_data[45] ) + USE SIGNAL ;
    - rd_data[46] ( PIN rd_data[46] ) + USE SIGNAL ;
    - rd_data[47] ( PIN rd_data[47] ) + USE SIGNAL ;
    - rd_data[48] ( PIN rd_data[48] ) + USE SIGNAL ;
    - rd_data[49] ( PIN rd_data[49] ) + USE SIGNAL ;
    - rd_data[4] ( PIN rd_data[4] ) + USE SIGNAL ;
    - rd_data[50] ( PIN rd_data[50] ) + USE SIGNAL ;
    - rd_data[51] ( PIN rd_data[51] ) + USE SIGNAL ;
    - rd_data[52] ( PIN rd_data[52] ) + USE SIGNAL ;
    - rd_data[53] ( PIN rd_data[53] ) + USE SIGNAL ;
    - rd_data[54] ( PIN rd_data[54] ) + USE SIGNAL ;
    - rd_data[55] ( PIN rd_data[55] ) + USE SIGNAL ;
    - rd_data[56] ( PIN rd_data[56] ) + USE SIGNAL ;
    - rd_data[57] ( PIN rd_data[57] ) + USE SIGNAL ;
    - rd_data[58] ( PIN rd_data[58] ) + USE SIGNAL ;
    - rd_data[59] ( PIN rd_data[59] ) + USE SIGNAL ;
    - rd_data[5] ( PIN rd_data[5] ) + USE SIGNAL ;
    - rd_data[60] ( PIN rd_data[60] ) + USE SIGNAL ;
    - rd_data[61] ( PIN rd_data[61] ) + USE SIGNAL ;
    - rd_data[62] ( PIN rd_data[62] ) + USE SIGNAL ;
    - rd_data[63] ( PIN rd_data[63] ) + USE SIGNAL ;
    - rd_data[6] ( PIN rd_data[6] ) + USE SIGNAL ;
    - rd_data[7] ( PIN rd_data[7] ) + USE SIGNAL ;
    - rd_data[8] ( PIN rd_data[8] ) + USE SIGNAL ;
    - rd_data[9] ( PIN rd_data[9] ) + USE SIGNAL ;
    - rd_en ( PIN rd_en ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_3_1 SE ) ( flop_3_0 SE ) ( flop_2_1 SE ) ( flop_2_0 SE ) ( flop_1_1 SE ) ( flop_1_0 SE )
      ( flop_0_1 SE ) ( flop_0_0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0_0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_1_0 SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop_2_0 SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop_3_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_0_1 QN ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop_1_1 QN ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( flop_2_1 QN ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( flop_3_1 QN ) + USE SIGNAL ;
    - seq_result_free ( PIN seq_result_free ) + USE SIGNAL ;
    - seq_search_done ( PIN seq_search_done ) + USE SIGNAL ;
    - seq_search_last[0] ( PIN seq_search_last[0] ) + USE SIGNAL ;
    - seq_search_last[1] ( PIN seq_search_last[1] ) + USE SIGNAL ;
    - seq_search_last[2] ( PIN seq_search_last[2] ) + USE SIGNAL ;
    - seq_search_last[3] ( PIN seq_search_last[3] ) + USE SIGNAL ;
    - seq_search_last[4] ( PIN seq_search_last[4] ) + USE SIGNAL ;
    - seq_search_last[5] ( PIN seq_search_last[5] ) + USE SIGNAL ;
    - seq_search_last[6] ( PIN seq_search_last[6] ) + USE SIGNAL ;
    - seq_search_last[7] ( PIN seq_search_last[7] ) + USE SIGNAL ;
END NETS
END DESIGN

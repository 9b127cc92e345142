VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cvb_writer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 231066 209790 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_400 asap7sc7p5t 540 108540 N DO 4259 BY 1 STEP 54 0 ;
ROW ROW_772 asap7sc7p5t 540 208980 FS DO 320 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 4371 STEP 48 LAYER M4 ;
COMPONENTS 16 ;
    - g_bank\[0\].u_bank.g_half\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 19832 125232 ) FN ;
    - g_bank\[0\].u_bank.g_half\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 51024 125232 ) N ;
    - g_bank\[1\].u_bank.g_half\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 67784 125232 ) FN ;
    - g_bank\[1\].u_bank.g_half\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 98976 125232 ) N ;
    - g_bank\[2\].u_bank.g_half\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 115736 125232 ) FN ;
    - g_bank\[2\].u_bank.g_half\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 146928 125232 ) S ;
    - g_bank\[3\].u_bank.g_half\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 163688 125232 ) FN ;
    - g_bank\[3\].u_bank.g_half\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 194880 125232 ) N ;
    - g_bank\[4\].u_bank.g_half\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 19832 576 ) FN ;
    - g_bank\[4\].u_bank.g_half\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 51024 576 ) N ;
    - g_bank\[5\].u_bank.g_half\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 67784 576 ) FN ;
    - g_bank\[5\].u_bank.g_half\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 98976 576 ) N ;
    - g_bank\[6\].u_bank.g_half\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 115736 576 ) FN ;
    - g_bank\[6\].u_bank.g_half\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 146928 576 ) N ;
    - g_bank\[7\].u_bank.g_half\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 163688 576 ) FN ;
    - g_bank\[7\].u_bank.g_half\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 194880 576 ) N ;
END COMPONENTS
PINS 3 ;
    - word0_valid + NET word0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 180012 ) N ;
    - word0_data[0] + NET word0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 230946 180060 ) N ;
    - cost_valid + NET cost_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 230946 104892 ) N ;
END PINS
END DESIGN

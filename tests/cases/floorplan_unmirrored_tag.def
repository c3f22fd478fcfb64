VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN filter_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90720 200340 ) ;
ROW ROW_0 asap7sc7p5t 432 2160 FS DO 1664 BY 1 STEP 54 0 ;
ROW ROW_725 asap7sc7p5t 432 197910 N DO 1664 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_payload_ram.u_macro fakeram_32x46 + FIXED ( 42336 2160 ) N ;
    - u_sharer_ram0.u_macro fakeram_256x64 + FIXED ( 73568 128160 ) N ;
    - u_sharer_ram1.u_macro fakeram_256x64 + FIXED ( 73568 86160 ) N ;
    - u_sharer_ram2.u_macro fakeram_256x64 + FIXED ( 73568 44160 ) N ;
    - u_sharer_ram3.u_macro fakeram_256x64 + FIXED ( 73568 2160 ) N ;
    - u_tag_ram0.u_macro fakeram_256x64 + FIXED ( 432 128160 ) FN ;
    - u_tag_ram1.u_macro fakeram_256x64 + FIXED ( 432 86160 ) N ;
    - u_tag_ram2.u_macro fakeram_256x64 + FIXED ( 432 44160 ) FN ;
    - u_tag_ram3.u_macro fakeram_256x64 + FIXED ( 432 2160 ) FN ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -240 ) ( 24 240 )
        + FIXED ( 45360 200340 ) N ;
- lookup_valid + NET lookup_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 30825 200321 ) N ;
- result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 51468 200298 ) N ;
END PINS
END DESIGN

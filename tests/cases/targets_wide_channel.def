VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN home_agent ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 420000 274050 ) ;
COMPONENTS 5 ;
    - u_bank0 filter_bank + FIXED ( 2160 2160 ) N ;
    - u_bank1 filter_bank + FIXED ( 121744 2160 ) N ;
    - u_bank2 filter_bank + FIXED ( 221536 2160 ) N ;
    - u_bank3 filter_bank + FIXED ( 321328 32400 ) N ;
    - u_keepout_buffer BUFx2_ASAP7_75t_SL + PLACED ( 405000 10260 ) N ;
END COMPONENTS
END DESIGN

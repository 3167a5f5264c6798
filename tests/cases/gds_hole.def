VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_hole_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 540 ) ;
COMPONENTS 3 ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 216 0 ) N ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 216 270 ) FS ;
    - u_hole gds_hole + PLACED ( 1080 0 ) N ;
END COMPONENTS
END DESIGN

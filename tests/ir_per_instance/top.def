VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nrc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 777600 187920 ) ;
COMPONENTS 9 ;
    - u_ingress/_0001_ BUFx4_ASAP7_75t_R + PLACED ( 2160 97200 ) N ;
    - g_slice\[0\].u_slice nrc_slice + FIXED ( 10800 99360 ) N ;
    - g_slice\[1\].u_slice nrc_slice + FIXED ( 194400 99360 ) N ;
    - g_slice\[2\].u_slice nrc_slice + FIXED ( 378000 99360 ) N ;
    - g_slice\[3\].u_slice nrc_slice
      + PLACED ( 561600 99360 ) N ;
    - g_slice\[4\].u_slice nrc_slice + FIXED ( 10800 10800 ) FS ;
    - g_slice\[5\].u_slice nrc_slice + FIXED ( 194400 10800 ) FS ;
    - g_slice\[6\].u_slice nrc_slice + FIXED ( 378000 10800 ) FS ;
    - g_slice\[7\].u_slice nrc_slice + FIXED ( 561600 10800 ) FS ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 370000 394200 ) ;
COMPONENTS 5 ;
    - u_fabric tsf_fabric + FIXED ( 117552 172800 ) N ;
    - u_slice0 tsf_slice + FIXED ( 2160 232200 ) N ;
    - u_slice1 tsf_slice + FIXED ( 194960 232200 ) FN ;
    - u_slice2 tsf_slice + FIXED ( 2160 2160 ) FS ;
    - u_slice3 tsf_slice + FIXED ( 194960 2160 ) S ;
END COMPONENTS
END DESIGN

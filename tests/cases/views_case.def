VERSION 5.8 ;
DESIGN views_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 2160 ) ;
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( -10000 -10000 ) ( 370000 40000 ) ;
COMPONENTS 0 ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN

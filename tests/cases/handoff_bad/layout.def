# Hand-off check case: the routed layout of the bad views, whose keep-out is its placement blockage
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ats_checker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 0 ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 7000 7500 ) ( 9500 9500 ) ;
END BLOCKAGES
SPECIALNETS 0 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN

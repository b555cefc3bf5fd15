VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vtsar_chip ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - u_pad_egress_data_0 sg13g2_IOPadOut30mA + FIXED ( 1400000 2481000 ) W ;
END COMPONENTS
END DESIGN

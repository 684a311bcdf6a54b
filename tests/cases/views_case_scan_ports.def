VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_case ;

SCANCHAINS 2 ;
  - chain0
    + PARTITION clk
    + START PIN scan_in[0]
    + ORDERED
      launch ( IN SI ) ( OUT QN )
      capture ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[1] ;
  - chain1
    + PARTITION clk
    + START PIN scan_in[1]
    + ORDERED
      hold ( IN SI ) ( OUT QN )
      store ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[0] ;
END SCANCHAINS

END DESIGN

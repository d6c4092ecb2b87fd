VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO GATE
  CLASS CORE ;
  SIZE 2 BY 1 ;
END GATE

MACRO WIDE
  CLASS CORE ;
  SIZE 10 BY 1 ;
END WIDE

MACRO TAP
  CLASS CORE WELLTAP ;
  SIZE 1 BY 1 ;
END TAP

MACRO FILL
  CLASS CORE SPACER ;
  SIZE 1 BY 1 ;
END FILL

MACRO memory
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
END memory

MACRO lane
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
END lane

END LIBRARY

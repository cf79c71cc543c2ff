VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 60000 ) ;
ROW ROW_0 CoreSite 2400 7560 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2400 11340 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 2400 15120 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 2400 18900 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 2400 22680 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 2400 26460 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 2400 30240 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 2400 34020 FS DO 800 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 2400 37800 N DO 800 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 2400 41580 FS DO 800 BY 1 STEP 480 0 ;
END DESIGN

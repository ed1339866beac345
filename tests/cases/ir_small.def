VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ir_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 6 ;
    - via1_2_4000_440_1_10_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 10  ;
    - via2_3_4000_440_1_10_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 10  ;
    - via3_4_4000_440_1_10_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 10  ;
    - via4_5_4000_440_1_10_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 10  ;
    - via4_5_4420_3000_6_9_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 195 205 50 205  + ROWCOL 6 9  ;
    - via5_6_4000_3000_3_4_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 450 530 420  + ROWCOL 3 4  ;
END VIAS
COMPONENTS 4 ;
    - u_cell_a sg13g2_inv_1 + PLACED ( 59280 36220 ) N ;
    - u_cell_b sg13g2_inv_1 + PLACED ( 94320 36220 ) N ;
    - u_cell_c sg13g2_inv_1 + PLACED ( 84000 36220 ) N ;
    - u_cell_d sg13g2_inv_1 + PLACED ( 4320 36220 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -50000 ) ( 2000 50000 )
        + FIXED ( 20000 50000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -50000 ) ( 2000 50000 )
        + FIXED ( 60000 50000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( u_cell_a VDD ) ( u_cell_b VDD ) ( u_cell_c VDD ) ( u_cell_d VDD ) + USE POWER
      + ROUTED Metal5 3000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 40000 ) ( 100000 40000 )
      NEW Metal5 3000 + SHAPE STRIPE ( 20000 50000 ) via5_6_4000_3000_3_4_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 23075 50000 ) via4_5_4420_3000_6_9_480_480
      NEW Metal4 4420 + SHAPE STRIPE ( 23075 38500 ) ( 23075 51500 )
      NEW Metal3 0 + SHAPE STRIPE ( 23075 40000 ) via3_4_4000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 23075 40000 ) via2_3_4000_440_1_10_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 23075 40000 ) via1_2_4000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 80000 40000 ) via4_5_4000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 80000 40000 ) via3_4_4000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 80000 40000 ) via2_3_4000_440_1_10_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 80000 40000 ) via1_2_4000_440_1_10_410_410
      NEW Metal5 440 + SHAPE STRIPE ( 78000 40000 ) ( 82000 40000 )
      NEW Metal5 3000 + SHAPE STRIPE ( 80000 40000 ) ( 80000 50000 ) ;
    - VSS ( PIN VSS ) ( u_cell_a VSS ) ( u_cell_b VSS ) ( u_cell_c VSS ) ( u_cell_d VSS ) + USE GROUND
      + ROUTED Metal5 3000 + SHAPE STRIPE ( 0 20000 ) ( 100000 20000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 10000 )
      NEW Metal5 3000 + SHAPE STRIPE ( 60000 20000 ) via5_6_4000_3000_3_4_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 30000 10000 ) via4_5_4000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 30000 10000 ) via3_4_4000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 30000 10000 ) via2_3_4000_440_1_10_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 30000 10000 ) via1_2_4000_440_1_10_410_410
      NEW Metal5 440 + SHAPE STRIPE ( 28000 10000 ) ( 32000 10000 )
      NEW Metal5 3000 + SHAPE STRIPE ( 30000 10000 ) ( 30000 20000 ) ;
END SPECIALNETS
END DESIGN

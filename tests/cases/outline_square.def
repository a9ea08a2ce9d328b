# A 2:1 strip that is mostly empty, for the outline check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fseq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 49140 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 52920 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 56700 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 60480 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 64260 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 68040 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 71820 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 75600 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 79380 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 83160 FS DO 375 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) N ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 25440 18900 ) N ;
    - flop_2 sg13g2_sdfrbpq_1 + PLACED ( 40800 26460 ) N ;
    - flop_3 sg13g2_sdfrbpq_1 + PLACED ( 56160 34020 ) N ;
    - flop_4 sg13g2_sdfrbpq_1 + PLACED ( 71520 41580 ) N ;
    - flop_5 sg13g2_sdfrbpq_1 + PLACED ( 86880 49140 ) N ;
    - flop_6 sg13g2_sdfrbpq_1 + PLACED ( 102240 56700 ) N ;
    - flop_7 sg13g2_sdfrbpq_1 + PLACED ( 117600 64260 ) N ;
    - flop_8 sg13g2_sdfrbpq_1 + PLACED ( 132960 71820 ) N ;
    - flop_9 sg13g2_sdfrbpq_1 + PLACED ( 148320 79380 ) N ;
END COMPONENTS
END DESIGN

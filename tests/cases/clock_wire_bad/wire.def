VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_wire_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 260000 12000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4734 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 4734 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 4734 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 4734 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 4734 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 4734 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 4734 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 4734 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 4734 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 4734 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 4734 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 4734 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 4734 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 4734 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 4734 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 4734 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 4734 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 4734 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 4734 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 4734 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 4734 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 4734 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 4734 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 4734 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 4734 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 4734 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 4734 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 4734 BY 1 STEP 54 0 ;
TRACKS X 116 DO 3249 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 149 STEP 80 LAYER Pad ;
TRACKS X 116 DO 3249 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 149 STEP 80 LAYER M9 ;
TRACKS X 116 DO 3249 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 149 STEP 80 LAYER M8 ;
TRACKS X 16 DO 4063 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 188 STEP 64 LAYER M7 ;
TRACKS X 60 DO 5416 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 188 STEP 64 LAYER M6 ;
TRACKS X 12 DO 5417 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 250 STEP 48 LAYER M5 ;
TRACKS X 45 DO 7221 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 250 STEP 48 LAYER M4 ;
TRACKS X 9 DO 7222 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 333 STEP 36 LAYER M3 ;
TRACKS X 9 DO 7222 STEP 36 LAYER M2 ;
TRACKS X 9 DO 7222 STEP 36 LAYER M2 ;
TRACKS X 9 DO 7222 STEP 36 LAYER M2 ;
TRACKS X 9 DO 7222 STEP 36 LAYER M2 ;
TRACKS X 9 DO 7222 STEP 36 LAYER M2 ;
TRACKS X 9 DO 7222 STEP 36 LAYER M2 ;
TRACKS X 9 DO 7222 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 45 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 45 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 44 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 44 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 44 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 44 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 44 STEP 270 LAYER M2 ;
TRACKS X 9 DO 7222 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 333 STEP 36 LAYER M1 ;
GCELLGRID X 0 DO 456 STEP 570 ;
GCELLGRID Y 0 DO 21 STEP 570 ;
COMPONENTS 10 ;
    - u_far_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 239976 2160 ) N ;
    - u_far_1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 244026 2160 ) N ;
    - u_far_2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 248022 2160 ) N ;
    - u_far_3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 252018 2160 ) N ;
    - u_near_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 11988 2160 ) N ;
    - u_near_1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 15984 2160 ) N ;
    - u_near_2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 19980 2160 ) N ;
    - u_near_3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 23976 2160 ) N ;
    - u_out DFFHQNx1_ASAP7_75t_SL + PLACED ( 7992 2160 ) N ;
    - u_root BUFx24_ASAP7_75t_SL + PLACED ( 3996 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 129900 11958 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 129996 11958 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 130092 11958 ) N ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( u_root A ) + USE CLOCK
      + ROUTED M5 ( 129900 11792 ) ( * 11984 0 )
      NEW M6 ( 129804 11792 ) ( 129900 * )
      NEW M5 ( 129804 11792 ) ( * 11920 )
      NEW M4 ( 4041 2844 ) ( 4044 * )
      NEW M3 ( 4041 2385 ) ( * 2844 )
      NEW M5 ( 4044 2844 ) ( * 11920 )
      NEW M6 ( 4044 11920 ) ( 129804 * )
      NEW M5 ( 129900 11792 ) VIA56
      NEW M5 ( 129804 11792 ) VIA56
      NEW M5 ( 129804 11920 ) VIA56
      NEW M4 ( 4044 2844 ) VIA45
      NEW M3 ( 4041 2844 ) VIA34
      NEW M1 ( 4041 2385 ) VIA12
      NEW M2 ( 4041 2385 ) VIA23
      NEW M5 ( 4044 11920 ) VIA56
      NEW M4 ( 4044 2844 ) RECT ( 0 -12 61 12 ) 
      NEW M2 ( 4041 2385 ) RECT ( -23 -9 0 9 )  ;
    - d ( PIN d ) ( u_out D ) ( u_near_3 D ) ( u_near_2 D ) ( u_near_1 D ) ( u_near_0 D ) ( u_far_3 D )
      ( u_far_2 D ) ( u_far_1 D ) ( u_far_0 D ) + USE SIGNAL
      + ROUTED M3 ( 8253 2385 ) ( * 2475 )
      NEW M3 ( 14841 2385 ) ( * 2475 )
      NEW M2 ( 14841 2475 ) ( 16245 * )
      NEW M3 ( 16245 2385 ) ( * 2475 )
      NEW M3 ( 22833 2385 ) ( * 2475 )
      NEW M2 ( 22833 2475 ) ( 24237 * )
      NEW M3 ( 24237 2385 ) ( * 2475 )
      NEW M3 ( 238293 2385 ) ( * 2475 )
      NEW M2 ( 238293 2475 ) ( 240237 * )
      NEW M3 ( 240237 2385 ) ( * 2475 )
      NEW M4 ( 129996 5676 ) ( 130221 * )
      NEW M3 ( 130221 2385 ) ( * 5676 )
      NEW M5 ( 129996 5676 ) ( * 11984 0 )
      NEW M3 ( 12249 2385 ) ( * 2475 )
      NEW M2 ( 8253 2475 ) ( 12249 * )
      NEW M2 ( 12249 2385 ) ( 14841 * )
      NEW M3 ( 18837 2385 ) ( * 2475 )
      NEW M2 ( 18837 2475 ) ( 20241 * )
      NEW M3 ( 20241 2385 ) ( * 2475 )
      NEW M2 ( 16245 2385 ) ( 18837 * )
      NEW M2 ( 20241 2385 ) ( 22833 * )
      NEW M2 ( 24237 2385 ) ( 238293 * )
      NEW M2 ( 240237 2385 ) ( 244269 * )
      NEW M2 ( 244269 2385 ) ( 248265 * )
      NEW M2 ( 248265 2385 ) ( 252261 * )
      NEW M2 ( 8253 2475 ) VIA23
      NEW M1 ( 8253 2385 ) VIA12
      NEW M2 ( 8253 2385 ) VIA23
      NEW M1 ( 16245 2385 ) VIA12
      NEW M2 ( 14841 2385 ) VIA23
      NEW M2 ( 14841 2475 ) VIA23
      NEW M2 ( 16245 2475 ) VIA23
      NEW M2 ( 16245 2385 ) VIA23
      NEW M1 ( 24237 2385 ) VIA12
      NEW M2 ( 22833 2385 ) VIA23
      NEW M2 ( 22833 2475 ) VIA23
      NEW M2 ( 24237 2475 ) VIA23
      NEW M2 ( 24237 2385 ) VIA23
      NEW M2 ( 130221 2385 ) VIA23
      NEW M1 ( 240237 2385 ) VIA12
      NEW M2 ( 238293 2385 ) VIA23
      NEW M2 ( 238293 2475 ) VIA23
      NEW M2 ( 240237 2475 ) VIA23
      NEW M2 ( 240237 2385 ) VIA23
      NEW M1 ( 248265 2385 ) VIA12
      NEW M4 ( 129996 5676 ) VIA45
      NEW M3 ( 130221 5676 ) VIA34
      NEW M1 ( 12249 2385 ) VIA12
      NEW M2 ( 12249 2475 ) VIA23
      NEW M2 ( 12249 2385 ) VIA23
      NEW M1 ( 20241 2385 ) VIA12
      NEW M2 ( 18837 2385 ) VIA23
      NEW M2 ( 18837 2475 ) VIA23
      NEW M2 ( 20241 2475 ) VIA23
      NEW M2 ( 20241 2385 ) VIA23
      NEW M1 ( 244269 2385 ) VIA12
      NEW M1 ( 252261 2385 ) VIA12
      NEW M2 ( 8253 2385 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 16245 2385 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 24237 2385 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 130221 2385 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 240237 2385 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 12249 2385 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 20241 2385 ) RECT ( -23 -9 0 9 )  ;
    - q ( PIN q ) ( u_out QN ) + USE SIGNAL
      + ROUTED M3 ( 9045 2385 ) ( * 11964 )
      NEW M5 ( 130092 11868 ) ( * 11984 0 )
      NEW M4 ( 130092 11868 ) ( 130188 * )
      NEW M5 ( 130188 11868 ) ( * 11964 )
      NEW M4 ( 9045 11964 ) ( 130188 * )
      NEW M1 ( 9045 2385 ) VIA12
      NEW M2 ( 9045 2385 ) VIA23
      NEW M3 ( 9045 11964 ) VIA34
      NEW M4 ( 130092 11868 ) VIA45
      NEW M4 ( 130188 11868 ) VIA45
      NEW M4 ( 130188 11964 ) VIA45
      NEW M2 ( 9045 2385 ) RECT ( -23 -9 0 9 )  ;
    - root ( u_root Y ) ( u_out CLK ) ( u_near_3 CLK ) ( u_near_2 CLK ) ( u_near_1 CLK ) ( u_near_0 CLK ) ( u_far_3 CLK )
      ( u_far_2 CLK ) ( u_far_1 CLK ) ( u_far_0 CLK ) + USE CLOCK
      + ROUTED M3 ( 8109 2385 ) ( * 2430 )
      NEW M2 ( 8109 2430 ) ( 9081 * )
      NEW M3 ( 9081 2313 ) ( * 2430 )
      NEW M3 ( 6849 2313 ) ( * 2385 )
      NEW M2 ( 6849 2385 ) ( 8109 * )
      NEW M3 ( 16101 2385 ) ( * 2430 )
      NEW M2 ( 16101 2430 ) ( 17073 * )
      NEW M3 ( 17073 2313 ) ( * 2430 )
      NEW M3 ( 14913 2313 ) ( * 2385 )
      NEW M2 ( 14913 2385 ) ( 16101 * )
      NEW M3 ( 24093 2385 ) ( * 2430 )
      NEW M2 ( 24093 2430 ) ( 25065 * )
      NEW M3 ( 25065 2313 ) ( * 2430 )
      NEW M3 ( 22905 2313 ) ( * 2385 )
      NEW M2 ( 22905 2385 ) ( 24093 * )
      NEW M3 ( 240093 2385 ) ( * 2430 )
      NEW M2 ( 240093 2430 ) ( 241065 * )
      NEW M3 ( 241065 2313 ) ( * 2430 )
      NEW M3 ( 238365 2313 ) ( * 2385 )
      NEW M2 ( 238365 2385 ) ( 240093 * )
      NEW M3 ( 248121 2349 ) ( * 2430 )
      NEW M2 ( 248121 2430 ) ( 249093 * )
      NEW M3 ( 249093 2313 ) ( * 2430 )
      NEW M3 ( 246249 2313 ) ( * 2430 )
      NEW M2 ( 246249 2430 ) ( 248121 * )
      NEW M2 ( 5589 2313 ) ( 6849 * )
      NEW M3 ( 12105 2385 ) ( * 2430 )
      NEW M2 ( 12105 2430 ) ( 13077 * )
      NEW M3 ( 13077 2313 ) ( * 2430 )
      NEW M3 ( 10845 2313 ) ( * 2385 )
      NEW M2 ( 10845 2385 ) ( 12105 * )
      NEW M2 ( 9081 2313 ) ( 10845 * )
      NEW M2 ( 13077 2313 ) ( 14913 * )
      NEW M3 ( 20097 2385 ) ( * 2430 )
      NEW M2 ( 20097 2430 ) ( 21069 * )
      NEW M3 ( 21069 2313 ) ( * 2430 )
      NEW M3 ( 18909 2313 ) ( * 2385 )
      NEW M2 ( 18909 2385 ) ( 20097 * )
      NEW M2 ( 17073 2313 ) ( 18909 * )
      NEW M2 ( 21069 2313 ) ( 22905 * )
      NEW M2 ( 25065 2313 ) ( 238365 * )
      NEW M3 ( 244125 2349 ) ( * 2430 )
      NEW M2 ( 244125 2430 ) ( 245097 * )
      NEW M3 ( 245097 2313 ) ( * 2430 )
      NEW M3 ( 242253 2313 ) ( * 2430 )
      NEW M2 ( 242253 2430 ) ( 244125 * )
      NEW M2 ( 241065 2313 ) ( 242253 * )
      NEW M2 ( 245097 2313 ) ( 246249 * )
      NEW M3 ( 251973 2241 ) ( * 2313 )
      NEW M2 ( 251973 2241 ) ( 252117 * )
      NEW M2 ( 249093 2313 ) ( 251973 * )
      NEW M1 ( 8109 2385 ) VIA12
      NEW M2 ( 8109 2385 ) VIA23
      NEW M2 ( 8109 2430 ) VIA23
      NEW M2 ( 9081 2430 ) VIA23
      NEW M2 ( 9081 2313 ) VIA23
      NEW M2 ( 6849 2313 ) VIA23
      NEW M2 ( 6849 2385 ) VIA23
      NEW M1 ( 16101 2385 ) VIA12
      NEW M2 ( 16101 2385 ) VIA23
      NEW M2 ( 16101 2430 ) VIA23
      NEW M2 ( 17073 2430 ) VIA23
      NEW M2 ( 17073 2313 ) VIA23
      NEW M2 ( 14913 2313 ) VIA23
      NEW M2 ( 14913 2385 ) VIA23
      NEW M1 ( 24093 2385 ) VIA12
      NEW M2 ( 24093 2385 ) VIA23
      NEW M2 ( 24093 2430 ) VIA23
      NEW M2 ( 25065 2430 ) VIA23
      NEW M2 ( 25065 2313 ) VIA23
      NEW M2 ( 22905 2313 ) VIA23
      NEW M2 ( 22905 2385 ) VIA23
      NEW M1 ( 240093 2385 ) VIA12
      NEW M2 ( 240093 2385 ) VIA23
      NEW M2 ( 240093 2430 ) VIA23
      NEW M2 ( 241065 2430 ) VIA23
      NEW M2 ( 241065 2313 ) VIA23
      NEW M2 ( 238365 2313 ) VIA23
      NEW M2 ( 238365 2385 ) VIA23
      NEW M1 ( 248121 2349 ) VIA12
      NEW M2 ( 248121 2349 ) VIA23
      NEW M2 ( 248121 2430 ) VIA23
      NEW M2 ( 249093 2430 ) VIA23
      NEW M2 ( 249093 2313 ) VIA23
      NEW M2 ( 246249 2313 ) VIA23
      NEW M2 ( 246249 2430 ) VIA23
      NEW M1 ( 5589 2313 ) VIA12
      NEW M1 ( 12105 2385 ) VIA12
      NEW M2 ( 12105 2385 ) VIA23
      NEW M2 ( 12105 2430 ) VIA23
      NEW M2 ( 13077 2430 ) VIA23
      NEW M2 ( 13077 2313 ) VIA23
      NEW M2 ( 10845 2313 ) VIA23
      NEW M2 ( 10845 2385 ) VIA23
      NEW M1 ( 20097 2385 ) VIA12
      NEW M2 ( 20097 2385 ) VIA23
      NEW M2 ( 20097 2430 ) VIA23
      NEW M2 ( 21069 2430 ) VIA23
      NEW M2 ( 21069 2313 ) VIA23
      NEW M2 ( 18909 2313 ) VIA23
      NEW M2 ( 18909 2385 ) VIA23
      NEW M1 ( 244125 2349 ) VIA12
      NEW M2 ( 244125 2349 ) VIA23
      NEW M2 ( 244125 2430 ) VIA23
      NEW M2 ( 245097 2430 ) VIA23
      NEW M2 ( 245097 2313 ) VIA23
      NEW M2 ( 242253 2313 ) VIA23
      NEW M2 ( 242253 2430 ) VIA23
      NEW M2 ( 251973 2313 ) VIA23
      NEW M2 ( 251973 2241 ) VIA23
      NEW M1 ( 252117 2241 ) VIA12
      NEW M2 ( 8109 2385 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 16101 2385 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 24093 2385 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 240093 2385 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 248121 2349 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 12105 2385 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 20097 2385 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 244125 2349 ) RECT ( -23 -9 0 9 )  ;
END NETS
END DESIGN

# Bad input for scripts/floorplan_check.py: context macros not mirrored, a descriptor pin on the north edge,
# a dispatch pin on the notch edge, and no blockage over the notch
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN baltoro_phs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 153360 0 ) ( 153360 60480 ) ( 92016 60480 ) ( 92016 109620 ) ( 0 109620 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2800 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
- u_ctx_0 fakeregfile_128x64 + FIXED ( 7074 19710 ) N ;
- u_ctx_1 fakeregfile_128x64 + FIXED ( 22410 19710 ) N ;
- u_ctx_2 fakeregfile_128x64 + FIXED ( 7074 58320 ) N ;
- u_ctx_3 fakeregfile_128x64 + FIXED ( 22410 58320 ) N ;
- u_pending_0 fakeregfile_128x64 + FIXED ( 43416 23760 ) FN ;
- u_pending_1 fakeregfile_128x64 + FIXED ( 58752 23760 ) N ;
- u_pending_2 fakeregfile_128x64 + FIXED ( 71136 23760 ) FN ;
- u_pending_3 fakeregfile_128x64 + FIXED ( 86472 23760 ) N ;
- u_pending_4 fakeregfile_128x64 + FIXED ( 98874 23760 ) FN ;
- u_pending_5 fakeregfile_128x64 + FIXED ( 114210 23760 ) N ;
- u_pending_6 fakeregfile_128x64 + FIXED ( 126576 23760 ) FN ;
- u_pending_7 fakeregfile_128x64 + FIXED ( 141912 23760 ) N ;
- u_handler fakeram7_64x256 + FIXED ( 55674 59670 ) N ;
END COMPONENTS
PINS 2 ;
- in_desc[0] + NET in_desc[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 20012 109572 ) N ;
- dsp_valid + NET dsp_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 120012 60432 ) N ;
END PINS
NETS 2 ;
- in_desc[0] ( PIN in_desc[0] ) ;
- dsp_valid ( PIN dsp_valid ) ;
END NETS
END DESIGN

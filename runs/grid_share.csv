layer,direction,tracks,shapes,share_pct,limit_pct,verdict
M1,vertical,9444,4222,14.66,,-
M2,horizontal,5495,4222,7.87,,-
M3,vertical,9444,0,0.00,,-
M4,horizontal,4417,0,0.00,,-
M5,vertical,7083,701,57.08,,-
M6,horizontal,3313,100,25.43,30.0,pass
M7,vertical,5313,136,26.94,30.0,pass

run,level,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
001,pma_tile,place,0.479,0.000,0.061,-,-,417913
002,pma_tile,final,0.526,0.000,0.083,1,0,429835
003,pma_tile,final,0.663,0.000,0.048,1,0,431608
004,inula_pma,place,-1.914,-5.521,-0.683,17,-,422323
005,inula_pma,place,-0.104,-0.104,-0.694,0,-,418879
006,inula_pma,cts,0.455,0.000,0.100,-,-,457020
007,inula_pma,final,0.357,0.000,0.083,0,12,469824
008,inula_pma,final,0.477,0.000,0.072,0,0,470532
009,both,signoff,0.546,0.000,0.059,0,0,472910
010,both,place,-,-,-,-,-,-
011,inula_pma,cts,0.647,0.000,0.100,-,-,-
012,inula_pma,final,0.494,0.000,0.099,0,0,472910
013,inula_pma,signoff,-,-,-,-,0,-
014,both,signoff,-,-,-,-,-,-
015,pma_tile,signoff,0.535,0.000,0.051,0,0,443470
015,inula_pma,signoff,0.189,0.000,0.088,0,0,499274
016,inula_pma,signoff,0.255,0.000,0.081,0,0,491176
017,both,release,0.255,0.000,0.081,0,0,491176
018,both,signoff,-,-,-,-,-,-
019,pma_tile,signoff,0.535,0.000,0.051,0,0,443470
019,inula_pma,signoff,0.255,0.000,0.081,0,0,491176
020,both,release,0.255,0.000,0.081,0,0,491176
021,both,analysis,-,-,-,-,-,-
022,pma_tile,signoff,0.532,0.000,0.083,0,0,449298
022,inula_pma,signoff,0.202,0.000,0.064,0,0,506590
023,both,release,0.202,0.000,0.064,0,0,506590
024,inula_pma,plan,-,-,-,-,-,-
025,inula_pma_command_limit,signoff,0.237,0.000,0.022,0,0,524008
026,inula_pma_command_limit,release,0.237,0.000,0.022,0,0,524008
027,pma_tile,signoff,0.507,0.000,0.075,0,0,454709
027,inula_pma,signoff,0.139,0.000,0.054,0,0,536204
028,both,release,0.139,0.000,0.054,0,0,536204
029,pma_tile,signoff,0.525,0.000,0.074,0,0,455757
029,inula_pma,signoff,0.258,0.000,0.075,0,0,548450
030,both,release,0.258,0.000,0.075,0,0,548450
031,pma_tile_test_enable,signoff,0.525,0.000,0.074,0,0,455757
031,inula_pma_test_enable,signoff,0.258,0.000,0.075,0,0,548450
032,both_test_enable,release,0.258,0.000,0.075,0,0,548450
033,pma_tile,final,0.376,0.000,0.057,0,0,-
033,inula_pma,final,-0.438,-10.458,0.104,0,0,-
033,inula_pma,final,-0.079,-0.100,0.105,0,0,-
033,inula_pma,final,0.047,0.000,0.105,0,0,-
034,pma_tile,signoff,0.370,0.000,0.042,0,0,458410
034,inula_pma,signoff,0.098,0.000,0.059,0,0,556650
035,both,release,0.098,0.000,0.042,0,0,556650
036,pma_tile_compact,final,0.272,0.000,0.058,1,0,456265
036,inula_pma_compact,final,0.249,0.000,0.107,6142,0,-
036,inula_pma_compact,route (corridor 380 um),-0.650,-,0.100,14060,-,-
037,pma_tile_compact,signoff,0.381,0.000,0.059,1,0,456270
037,inula_pma_compact,signoff,0.160,0.000,0.088,6142,0,551470
038,all six,release,0.098,0.000,0.042,6142,0,551470
039,pma_tile_compact,signoff (leaf slew 150 ps),0.337,0.000,0.056,1,0,448012
039,inula_pma_compact,signoff (trial without the read lead),-0.084,-0.112,0.047,-,-,-
039,inula_pma_compact,signoff,0.124,0.000,0.059,16308,0,565365
040,all six,release,0.098,0.000,0.042,16308,0,565365
041,inula_pma,final (trace read lead off),-0.143,-0.500,0.041,-,-,-
041,inula_pma,signoff slack and power (143 MHz; buf_8 register leaves; 164.39 mW at 133 MHz),0.122,0.000,0.074,-,0,564509
041,inula_pma,signoff (143 MHz),0.140,0.000,0.085,4452,0,563567
041,inula_pma_compact,signoff slack and power (first layout; flat hold -0.004 ns),0.129,0.000,0.066,3990,0,546247
041,inula_pma_compact,signoff,0.235,0.000,0.092,3990,0,548023

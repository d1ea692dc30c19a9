instance,net,fabric worst feed mV,own worst mV,total mV,%,limit %
g_tile[0].u_tile,VDD,1.05,1.54,2.59,0.369,3.00
g_tile[0].u_tile,VSS,2.12,1.09,3.22,0.459,3.00
g_tile[1].u_tile,VDD,1.26,1.54,2.80,0.400,3.00
g_tile[1].u_tile,VSS,1.18,1.09,2.27,0.324,3.00
g_tile[2].u_tile,VDD,1.26,1.54,2.79,0.399,3.00
g_tile[2].u_tile,VSS,1.34,1.09,2.43,0.348,3.00
g_tile[3].u_tile,VDD,1.16,1.54,2.69,0.385,3.00
g_tile[3].u_tile,VSS,1.12,1.09,2.21,0.316,3.00
g_tile[4].u_tile,VDD,1.63,1.54,3.17,0.453,3.00
g_tile[4].u_tile,VSS,1.12,1.09,2.21,0.316,3.00
g_tile[5].u_tile,VDD,1.22,1.54,2.76,0.395,3.00
g_tile[5].u_tile,VSS,1.35,1.09,2.44,0.349,3.00
g_tile[6].u_tile,VDD,1.30,1.54,2.84,0.405,3.00
g_tile[6].u_tile,VSS,1.34,1.09,2.43,0.348,3.00
g_tile[7].u_tile,VDD,1.28,1.54,2.82,0.402,3.00
g_tile[7].u_tile,VSS,1.40,1.09,2.50,0.357,3.00
fabric cells,VDD,6.87,0.00,6.87,0.981,3.00
fabric cells,VSS,7.61,0.00,7.61,1.088,3.00

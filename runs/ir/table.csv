instance,net,fabric worst feed mV,own worst mV,total mV,%,limit %
g_tile[0].u_tile,VDD,1.05,1.54,2.59,0.370,3.00
g_tile[0].u_tile,VSS,2.25,1.09,3.34,0.478,3.00
g_tile[1].u_tile,VDD,1.26,1.54,2.80,0.400,3.00
g_tile[1].u_tile,VSS,1.18,1.09,2.27,0.324,3.00
g_tile[2].u_tile,VDD,1.25,1.54,2.79,0.398,3.00
g_tile[2].u_tile,VSS,1.37,1.09,2.46,0.351,3.00
g_tile[3].u_tile,VDD,1.17,1.54,2.71,0.387,3.00
g_tile[3].u_tile,VSS,1.12,1.09,2.21,0.316,3.00
g_tile[4].u_tile,VDD,1.70,1.54,3.24,0.463,3.00
g_tile[4].u_tile,VSS,1.13,1.09,2.23,0.318,3.00
g_tile[5].u_tile,VDD,1.23,1.54,2.77,0.395,3.00
g_tile[5].u_tile,VSS,1.35,1.09,2.45,0.349,3.00
g_tile[6].u_tile,VDD,1.32,1.54,2.86,0.409,3.00
g_tile[6].u_tile,VSS,1.34,1.09,2.44,0.348,3.00
g_tile[7].u_tile,VDD,1.28,1.54,2.82,0.403,3.00
g_tile[7].u_tile,VSS,1.44,1.09,2.54,0.362,3.00
fabric cells,VDD,7.25,0.00,7.25,1.035,3.00
fabric cells,VSS,8.21,0.00,8.21,1.173,3.00

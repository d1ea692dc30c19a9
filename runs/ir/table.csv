instance,net,fabric worst feed mV,own worst mV,total mV,%,limit %
g_tile[0].u_tile,VDD,1.05,1.54,2.59,0.370,3.00
g_tile[0].u_tile,VSS,2.03,1.09,3.12,0.446,3.00
g_tile[1].u_tile,VDD,1.26,1.54,2.80,0.400,3.00
g_tile[1].u_tile,VSS,1.20,1.09,2.29,0.327,3.00
g_tile[2].u_tile,VDD,1.25,1.54,2.79,0.398,3.00
g_tile[2].u_tile,VSS,1.29,1.09,2.39,0.341,3.00
g_tile[3].u_tile,VDD,1.13,1.54,2.67,0.382,3.00
g_tile[3].u_tile,VSS,1.12,1.09,2.22,0.317,3.00
g_tile[4].u_tile,VDD,1.57,1.54,3.11,0.445,3.00
g_tile[4].u_tile,VSS,1.15,1.09,2.24,0.320,3.00
g_tile[5].u_tile,VDD,1.28,1.54,2.82,0.403,3.00
g_tile[5].u_tile,VSS,1.37,1.09,2.46,0.352,3.00
g_tile[6].u_tile,VDD,1.30,1.54,2.84,0.405,3.00
g_tile[6].u_tile,VSS,1.37,1.09,2.46,0.351,3.00
g_tile[7].u_tile,VDD,1.29,1.54,2.83,0.404,3.00
g_tile[7].u_tile,VSS,1.36,1.09,2.45,0.350,3.00
fabric cells,VDD,8.09,0.00,8.09,1.156,3.00
fabric cells,VSS,14.66,0.00,14.66,2.094,3.00

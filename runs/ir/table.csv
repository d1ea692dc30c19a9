instance,net,fabric worst feed mV,own worst mV,total mV,%,limit %
g_tile[0].u_tile,VDD,1.05,1.54,2.59,0.370,3.00
g_tile[0].u_tile,VSS,1.98,1.09,3.08,0.439,3.00
g_tile[1].u_tile,VDD,1.26,1.54,2.79,0.399,3.00
g_tile[1].u_tile,VSS,1.16,1.09,2.26,0.322,3.00
g_tile[2].u_tile,VDD,1.24,1.54,2.78,0.397,3.00
g_tile[2].u_tile,VSS,1.31,1.09,2.41,0.344,3.00
g_tile[3].u_tile,VDD,1.15,1.54,2.69,0.384,3.00
g_tile[3].u_tile,VSS,1.13,1.09,2.22,0.317,3.00
g_tile[4].u_tile,VDD,1.55,1.54,3.09,0.441,3.00
g_tile[4].u_tile,VSS,1.14,1.09,2.23,0.319,3.00
g_tile[5].u_tile,VDD,1.25,1.54,2.79,0.399,3.00
g_tile[5].u_tile,VSS,1.34,1.09,2.43,0.348,3.00
g_tile[6].u_tile,VDD,1.33,1.54,2.87,0.410,3.00
g_tile[6].u_tile,VSS,1.34,1.09,2.44,0.348,3.00
g_tile[7].u_tile,VDD,1.28,1.54,2.82,0.402,3.00
g_tile[7].u_tile,VSS,1.38,1.09,2.48,0.354,3.00
fabric cells,VDD,8.27,0.00,8.27,1.181,3.00
fabric cells,VSS,14.39,0.00,14.39,2.055,3.00

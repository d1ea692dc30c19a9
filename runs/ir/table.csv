instance,net,fabric worst feed mV,own worst mV,total mV,%,limit %
g_tile[0].u_tile,VDD,1.05,1.54,2.59,0.369,3.00
g_tile[0].u_tile,VSS,2.01,1.09,3.10,0.443,3.00
g_tile[1].u_tile,VDD,1.25,1.54,2.79,0.399,3.00
g_tile[1].u_tile,VSS,1.16,1.09,2.26,0.323,3.00
g_tile[2].u_tile,VDD,1.24,1.54,2.78,0.397,3.00
g_tile[2].u_tile,VSS,1.32,1.09,2.42,0.345,3.00
g_tile[3].u_tile,VDD,1.16,1.54,2.70,0.386,3.00
g_tile[3].u_tile,VSS,1.12,1.09,2.21,0.316,3.00
g_tile[4].u_tile,VDD,1.57,1.54,3.11,0.444,3.00
g_tile[4].u_tile,VSS,1.16,1.09,2.25,0.321,3.00
g_tile[5].u_tile,VDD,1.25,1.54,2.79,0.399,3.00
g_tile[5].u_tile,VSS,1.34,1.09,2.44,0.348,3.00
g_tile[6].u_tile,VDD,1.33,1.54,2.87,0.410,3.00
g_tile[6].u_tile,VSS,1.34,1.09,2.43,0.348,3.00
g_tile[7].u_tile,VDD,1.28,1.54,2.82,0.402,3.00
g_tile[7].u_tile,VSS,1.39,1.09,2.49,0.355,3.00
fabric cells,VDD,8.26,0.00,8.26,1.180,3.00
fabric cells,VSS,13.80,0.00,13.80,1.971,3.00

name,direction,edge,order,layer,x_um,y_um,width_um,height_um
run_valid,input,south,1,met2,773.490,0.245,0.140,0.490
run_ready,output,south,2,met2,775.330,0.245,0.140,0.490
run_data[47],input,south,3,met2,777.170,0.245,0.140,0.490
run_data[46],input,south,4,met2,779.010,0.245,0.140,0.490
run_data[45],input,south,5,met2,780.850,0.245,0.140,0.490
run_data[44],input,south,6,met2,782.690,0.245,0.140,0.490
run_data[43],input,south,7,met2,784.530,0.245,0.140,0.490
run_data[42],input,south,8,met2,786.370,0.245,0.140,0.490
run_data[41],input,south,9,met2,788.210,0.245,0.140,0.490
run_data[40],input,south,10,met2,790.050,0.245,0.140,0.490
run_data[39],input,south,11,met2,791.890,0.245,0.140,0.490
run_data[38],input,south,12,met2,793.730,0.245,0.140,0.490
run_data[37],input,south,13,met2,795.570,0.245,0.140,0.490
run_data[36],input,south,14,met2,797.410,0.245,0.140,0.490
run_data[35],input,south,15,met2,799.250,0.245,0.140,0.490
run_data[34],input,south,16,met2,801.090,0.245,0.140,0.490
run_data[33],input,south,17,met2,802.930,0.245,0.140,0.490
run_data[32],input,south,18,met2,804.770,0.245,0.140,0.490
run_data[31],input,south,19,met2,806.610,0.245,0.140,0.490
run_data[30],input,south,20,met2,808.450,0.245,0.140,0.490
run_data[29],input,south,21,met2,810.290,0.245,0.140,0.490
run_data[28],input,south,22,met2,812.130,0.245,0.140,0.490
run_data[27],input,south,23,met2,813.510,0.245,0.140,0.490
run_data[26],input,south,24,met2,815.350,0.245,0.140,0.490
run_data[25],input,south,25,met2,817.190,0.245,0.140,0.490
run_data[24],input,south,26,met2,819.030,0.245,0.140,0.490
run_data[23],input,south,27,met2,820.870,0.245,0.140,0.490
run_data[22],input,south,28,met2,822.710,0.245,0.140,0.490
run_data[21],input,south,29,met2,824.550,0.245,0.140,0.490
run_data[20],input,south,30,met2,826.390,0.245,0.140,0.490
run_data[19],input,south,31,met2,828.230,0.245,0.140,0.490
run_data[18],input,south,32,met2,830.070,0.245,0.140,0.490
run_data[17],input,south,33,met2,831.910,0.245,0.140,0.490
run_data[16],input,south,34,met2,833.750,0.245,0.140,0.490
run_data[15],input,south,35,met2,835.590,0.245,0.140,0.490
run_data[14],input,south,36,met2,837.430,0.245,0.140,0.490
run_data[13],input,south,37,met2,839.270,0.245,0.140,0.490
run_data[12],input,south,38,met2,841.110,0.245,0.140,0.490
run_data[11],input,south,39,met2,842.950,0.245,0.140,0.490
run_data[10],input,south,40,met2,844.790,0.245,0.140,0.490
run_data[9],input,south,41,met2,846.630,0.245,0.140,0.490
run_data[8],input,south,42,met2,848.470,0.245,0.140,0.490
run_data[7],input,south,43,met2,850.310,0.245,0.140,0.490
run_data[6],input,south,44,met2,851.690,0.245,0.140,0.490
run_data[5],input,south,45,met2,853.530,0.245,0.140,0.490
run_data[4],input,south,46,met2,855.370,0.245,0.140,0.490
run_data[3],input,south,47,met2,857.210,0.245,0.140,0.490
run_data[2],input,south,48,met2,859.050,0.245,0.140,0.490
run_data[1],input,south,49,met2,860.890,0.245,0.140,0.490
run_data[0],input,south,50,met2,862.730,0.245,0.140,0.490
clk_rast,input,south,51,met2,864.570,0.245,0.140,0.490
rst_rast_n,input,south,52,met2,866.410,0.245,0.140,0.490
hclk,input,south,53,met2,868.250,0.245,0.140,0.490
hresetn,input,south,54,met2,870.090,0.245,0.140,0.490
hsel,input,south,55,met2,871.930,0.245,0.140,0.490
haddr[11],input,south,56,met2,873.770,0.245,0.140,0.490
haddr[10],input,south,57,met2,875.610,0.245,0.140,0.490
haddr[9],input,south,58,met2,877.450,0.245,0.140,0.490
haddr[8],input,south,59,met2,879.290,0.245,0.140,0.490
haddr[7],input,south,60,met2,881.130,0.245,0.140,0.490
haddr[6],input,south,61,met2,882.970,0.245,0.140,0.490
haddr[5],input,south,62,met2,884.810,0.245,0.140,0.490
haddr[4],input,south,63,met2,886.650,0.245,0.140,0.490
haddr[3],input,south,64,met2,888.490,0.245,0.140,0.490
haddr[2],input,south,65,met2,890.330,0.245,0.140,0.490
haddr[1],input,south,66,met2,891.710,0.245,0.140,0.490
haddr[0],input,south,67,met2,893.550,0.245,0.140,0.490
htrans[1],input,south,68,met2,895.390,0.245,0.140,0.490
htrans[0],input,south,69,met2,897.230,0.245,0.140,0.490
hwrite,input,south,70,met2,899.070,0.245,0.140,0.490
hsize[2],input,south,71,met2,900.910,0.245,0.140,0.490
hsize[1],input,south,72,met2,902.750,0.245,0.140,0.490
hsize[0],input,south,73,met2,904.590,0.245,0.140,0.490
hwdata[31],input,south,74,met2,906.430,0.245,0.140,0.490
hwdata[30],input,south,75,met2,908.270,0.245,0.140,0.490
hwdata[29],input,south,76,met2,910.110,0.245,0.140,0.490
hwdata[28],input,south,77,met2,911.950,0.245,0.140,0.490
hwdata[27],input,south,78,met2,913.790,0.245,0.140,0.490
hwdata[26],input,south,79,met2,915.630,0.245,0.140,0.490
hwdata[25],input,south,80,met2,917.470,0.245,0.140,0.490
hwdata[24],input,south,81,met2,919.310,0.245,0.140,0.490
hwdata[23],input,south,82,met2,921.150,0.245,0.140,0.490
hwdata[22],input,south,83,met2,922.990,0.245,0.140,0.490
hwdata[21],input,south,84,met2,924.830,0.245,0.140,0.490
hwdata[20],input,south,85,met2,926.670,0.245,0.140,0.490
hwdata[19],input,south,86,met2,928.510,0.245,0.140,0.490
hwdata[18],input,south,87,met2,930.350,0.245,0.140,0.490
hwdata[17],input,south,88,met2,931.730,0.245,0.140,0.490
hwdata[16],input,south,89,met2,933.570,0.245,0.140,0.490
hwdata[15],input,south,90,met2,935.410,0.245,0.140,0.490
hwdata[14],input,south,91,met2,937.250,0.245,0.140,0.490
hwdata[13],input,south,92,met2,939.090,0.245,0.140,0.490
hwdata[12],input,south,93,met2,940.930,0.245,0.140,0.490
hwdata[11],input,south,94,met2,942.770,0.245,0.140,0.490
hwdata[10],input,south,95,met2,944.610,0.245,0.140,0.490
hwdata[9],input,south,96,met2,946.450,0.245,0.140,0.490
hwdata[8],input,south,97,met2,948.290,0.245,0.140,0.490
hwdata[7],input,south,98,met2,950.130,0.245,0.140,0.490
hwdata[6],input,south,99,met2,951.970,0.245,0.140,0.490
hwdata[5],input,south,100,met2,953.810,0.245,0.140,0.490
hwdata[4],input,south,101,met2,955.650,0.245,0.140,0.490
hwdata[3],input,south,102,met2,957.490,0.245,0.140,0.490
hwdata[2],input,south,103,met2,959.330,0.245,0.140,0.490
hwdata[1],input,south,104,met2,961.170,0.245,0.140,0.490
hwdata[0],input,south,105,met2,963.010,0.245,0.140,0.490
hready,input,south,106,met2,964.850,0.245,0.140,0.490
hreadyout,output,south,107,met2,966.690,0.245,0.140,0.490
hresp,output,south,108,met2,968.530,0.245,0.140,0.490
hrdata[31],output,south,109,met2,969.910,0.245,0.140,0.490
hrdata[30],output,south,110,met2,971.750,0.245,0.140,0.490
hrdata[29],output,south,111,met2,973.590,0.245,0.140,0.490
hrdata[28],output,south,112,met2,975.430,0.245,0.140,0.490
hrdata[27],output,south,113,met2,977.270,0.245,0.140,0.490
hrdata[26],output,south,114,met2,979.110,0.245,0.140,0.490
hrdata[25],output,south,115,met2,980.950,0.245,0.140,0.490
hrdata[24],output,south,116,met2,982.790,0.245,0.140,0.490
hrdata[23],output,south,117,met2,984.630,0.245,0.140,0.490
hrdata[22],output,south,118,met2,986.470,0.245,0.140,0.490
hrdata[21],output,south,119,met2,988.310,0.245,0.140,0.490
hrdata[20],output,south,120,met2,990.150,0.245,0.140,0.490
hrdata[19],output,south,121,met2,991.990,0.245,0.140,0.490
hrdata[18],output,south,122,met2,993.830,0.245,0.140,0.490
hrdata[17],output,south,123,met2,995.670,0.245,0.140,0.490
hrdata[16],output,south,124,met2,997.510,0.245,0.140,0.490
hrdata[15],output,south,125,met2,999.350,0.245,0.140,0.490
hrdata[14],output,south,126,met2,1001.190,0.245,0.140,0.490
hrdata[13],output,south,127,met2,1003.030,0.245,0.140,0.490
hrdata[12],output,south,128,met2,1004.870,0.245,0.140,0.490
hrdata[11],output,south,129,met2,1006.710,0.245,0.140,0.490
hrdata[10],output,south,130,met2,1008.550,0.245,0.140,0.490
hrdata[9],output,south,131,met2,1009.930,0.245,0.140,0.490
hrdata[8],output,south,132,met2,1011.770,0.245,0.140,0.490
hrdata[7],output,south,133,met2,1013.610,0.245,0.140,0.490
hrdata[6],output,south,134,met2,1015.450,0.245,0.140,0.490
hrdata[5],output,south,135,met2,1017.290,0.245,0.140,0.490
hrdata[4],output,south,136,met2,1019.130,0.245,0.140,0.490
hrdata[3],output,south,137,met2,1020.970,0.245,0.140,0.490
hrdata[2],output,south,138,met2,1022.810,0.245,0.140,0.490
hrdata[1],output,south,139,met2,1024.650,0.245,0.140,0.490
hrdata[0],output,south,140,met2,1026.490,0.245,0.140,0.490
map_valid,output,south,141,met2,1028.330,0.245,0.140,0.490
map_last,output,south,142,met2,1030.170,0.245,0.140,0.490
map_ready,input,south,143,met2,1032.010,0.245,0.140,0.490
map_data[255],output,south,144,met2,1033.850,0.245,0.140,0.490
map_data[254],output,south,145,met2,1035.690,0.245,0.140,0.490
map_data[253],output,south,146,met2,1037.530,0.245,0.140,0.490
map_data[252],output,south,147,met2,1039.370,0.245,0.140,0.490
map_data[251],output,south,148,met2,1041.210,0.245,0.140,0.490
map_data[250],output,south,149,met2,1043.050,0.245,0.140,0.490
map_data[249],output,south,150,met2,1044.890,0.245,0.140,0.490
map_data[248],output,south,151,met2,1046.730,0.245,0.140,0.490
map_data[247],output,south,152,met2,1048.570,0.245,0.140,0.490
map_data[246],output,south,153,met2,1049.950,0.245,0.140,0.490
map_data[245],output,south,154,met2,1051.790,0.245,0.140,0.490
map_data[244],output,south,155,met2,1053.630,0.245,0.140,0.490
map_data[243],output,south,156,met2,1055.470,0.245,0.140,0.490
map_data[242],output,south,157,met2,1057.310,0.245,0.140,0.490
map_data[241],output,south,158,met2,1059.150,0.245,0.140,0.490
map_data[240],output,south,159,met2,1060.990,0.245,0.140,0.490
map_data[239],output,south,160,met2,1062.830,0.245,0.140,0.490
map_data[238],output,south,161,met2,1064.670,0.245,0.140,0.490
map_data[237],output,south,162,met2,1066.510,0.245,0.140,0.490
map_data[236],output,south,163,met2,1068.350,0.245,0.140,0.490
map_data[235],output,south,164,met2,1070.190,0.245,0.140,0.490
map_data[234],output,south,165,met2,1072.030,0.245,0.140,0.490
map_data[233],output,south,166,met2,1073.870,0.245,0.140,0.490
map_data[232],output,south,167,met2,1075.710,0.245,0.140,0.490
map_data[231],output,south,168,met2,1077.550,0.245,0.140,0.490
map_data[230],output,south,169,met2,1079.390,0.245,0.140,0.490
map_data[229],output,south,170,met2,1081.230,0.245,0.140,0.490
map_data[228],output,south,171,met2,1083.070,0.245,0.140,0.490
map_data[227],output,south,172,met2,1084.910,0.245,0.140,0.490
map_data[226],output,south,173,met2,1086.750,0.245,0.140,0.490
map_data[225],output,south,174,met2,1088.590,0.245,0.140,0.490
map_data[224],output,south,175,met2,1089.970,0.245,0.140,0.490
map_data[223],output,south,176,met2,1091.810,0.245,0.140,0.490
map_data[222],output,south,177,met2,1093.650,0.245,0.140,0.490
map_data[221],output,south,178,met2,1095.490,0.245,0.140,0.490
map_data[220],output,south,179,met2,1097.330,0.245,0.140,0.490
map_data[219],output,south,180,met2,1099.170,0.245,0.140,0.490
map_data[218],output,south,181,met2,1101.010,0.245,0.140,0.490
map_data[217],output,south,182,met2,1102.850,0.245,0.140,0.490
map_data[216],output,south,183,met2,1104.690,0.245,0.140,0.490
map_data[215],output,south,184,met2,1106.530,0.245,0.140,0.490
map_data[214],output,south,185,met2,1108.370,0.245,0.140,0.490
map_data[213],output,south,186,met2,1110.210,0.245,0.140,0.490
map_data[212],output,south,187,met2,1112.050,0.245,0.140,0.490
map_data[211],output,south,188,met2,1113.890,0.245,0.140,0.490
map_data[210],output,south,189,met2,1115.730,0.245,0.140,0.490
map_data[209],output,south,190,met2,1117.570,0.245,0.140,0.490
map_data[208],output,south,191,met2,1119.410,0.245,0.140,0.490
map_data[207],output,south,192,met2,1121.250,0.245,0.140,0.490
map_data[206],output,south,193,met2,1123.090,0.245,0.140,0.490
map_data[205],output,south,194,met2,1124.930,0.245,0.140,0.490
map_data[204],output,south,195,met2,1126.770,0.245,0.140,0.490
map_data[203],output,south,196,met2,1128.150,0.245,0.140,0.490
map_data[202],output,south,197,met2,1129.990,0.245,0.140,0.490
map_data[201],output,south,198,met2,1131.830,0.245,0.140,0.490
map_data[200],output,south,199,met2,1133.670,0.245,0.140,0.490
map_data[199],output,south,200,met2,1135.510,0.245,0.140,0.490
map_data[198],output,south,201,met2,1137.350,0.245,0.140,0.490
map_data[197],output,south,202,met2,1139.190,0.245,0.140,0.490
map_data[196],output,south,203,met2,1141.030,0.245,0.140,0.490
map_data[195],output,south,204,met2,1142.870,0.245,0.140,0.490
map_data[194],output,south,205,met2,1144.710,0.245,0.140,0.490
map_data[193],output,south,206,met2,1146.550,0.245,0.140,0.490
map_data[192],output,south,207,met2,1148.390,0.245,0.140,0.490
map_data[191],output,south,208,met2,1150.230,0.245,0.140,0.490
map_data[190],output,south,209,met2,1152.070,0.245,0.140,0.490
map_data[189],output,south,210,met2,1153.910,0.245,0.140,0.490
map_data[188],output,south,211,met2,1155.750,0.245,0.140,0.490
map_data[187],output,south,212,met2,1157.590,0.245,0.140,0.490
map_data[186],output,south,213,met2,1159.430,0.245,0.140,0.490
map_data[185],output,south,214,met2,1161.270,0.245,0.140,0.490
map_data[184],output,south,215,met2,1163.110,0.245,0.140,0.490
map_data[183],output,south,216,met2,1164.950,0.245,0.140,0.490
map_data[182],output,south,217,met2,1166.790,0.245,0.140,0.490
map_data[181],output,south,218,met2,1168.170,0.245,0.140,0.490
map_data[180],output,south,219,met2,1170.010,0.245,0.140,0.490
map_data[179],output,south,220,met2,1171.850,0.245,0.140,0.490
map_data[178],output,south,221,met2,1173.690,0.245,0.140,0.490
map_data[177],output,south,222,met2,1175.530,0.245,0.140,0.490
map_data[176],output,south,223,met2,1177.370,0.245,0.140,0.490
map_data[175],output,south,224,met2,1179.210,0.245,0.140,0.490
map_data[174],output,south,225,met2,1181.050,0.245,0.140,0.490
map_data[173],output,south,226,met2,1182.890,0.245,0.140,0.490
map_data[172],output,south,227,met2,1184.730,0.245,0.140,0.490
map_data[171],output,south,228,met2,1186.570,0.245,0.140,0.490
map_data[170],output,south,229,met2,1188.410,0.245,0.140,0.490
map_data[169],output,south,230,met2,1190.250,0.245,0.140,0.490
map_data[168],output,south,231,met2,1192.090,0.245,0.140,0.490
map_data[167],output,south,232,met2,1193.930,0.245,0.140,0.490
map_data[166],output,south,233,met2,1195.770,0.245,0.140,0.490
map_data[165],output,south,234,met2,1197.610,0.245,0.140,0.490
map_data[164],output,south,235,met2,1199.450,0.245,0.140,0.490
map_data[163],output,south,236,met2,1201.290,0.245,0.140,0.490
map_data[162],output,south,237,met2,1203.130,0.245,0.140,0.490
map_data[161],output,south,238,met2,1204.970,0.245,0.140,0.490
map_data[160],output,south,239,met2,1206.810,0.245,0.140,0.490
map_data[159],output,south,240,met2,1208.190,0.245,0.140,0.490
map_data[158],output,south,241,met2,1210.030,0.245,0.140,0.490
map_data[157],output,south,242,met2,1211.870,0.245,0.140,0.490
map_data[156],output,south,243,met2,1213.710,0.245,0.140,0.490
map_data[155],output,south,244,met2,1215.550,0.245,0.140,0.490
map_data[154],output,south,245,met2,1217.390,0.245,0.140,0.490
map_data[153],output,south,246,met2,1219.230,0.245,0.140,0.490
map_data[152],output,south,247,met2,1221.070,0.245,0.140,0.490
map_data[151],output,south,248,met2,1222.910,0.245,0.140,0.490
map_data[150],output,south,249,met2,1224.750,0.245,0.140,0.490
map_data[149],output,south,250,met2,1226.590,0.245,0.140,0.490
map_data[148],output,south,251,met2,1228.430,0.245,0.140,0.490
map_data[147],output,south,252,met2,1230.270,0.245,0.140,0.490
map_data[146],output,south,253,met2,1232.110,0.245,0.140,0.490
map_data[145],output,south,254,met2,1233.950,0.245,0.140,0.490
map_data[144],output,south,255,met2,1235.790,0.245,0.140,0.490
map_data[143],output,south,256,met2,1237.630,0.245,0.140,0.490
map_data[142],output,south,257,met2,1239.470,0.245,0.140,0.490
map_data[141],output,south,258,met2,1241.310,0.245,0.140,0.490
map_data[140],output,south,259,met2,1243.150,0.245,0.140,0.490
map_data[139],output,south,260,met2,1244.990,0.245,0.140,0.490
map_data[138],output,south,261,met2,1246.370,0.245,0.140,0.490
map_data[137],output,south,262,met2,1248.210,0.245,0.140,0.490
map_data[136],output,south,263,met2,1250.050,0.245,0.140,0.490
map_data[135],output,south,264,met2,1251.890,0.245,0.140,0.490
map_data[134],output,south,265,met2,1253.730,0.245,0.140,0.490
map_data[133],output,south,266,met2,1255.570,0.245,0.140,0.490
map_data[132],output,south,267,met2,1257.410,0.245,0.140,0.490
map_data[131],output,south,268,met2,1259.250,0.245,0.140,0.490
map_data[130],output,south,269,met2,1261.090,0.245,0.140,0.490
map_data[129],output,south,270,met2,1262.930,0.245,0.140,0.490
map_data[128],output,south,271,met2,1264.770,0.245,0.140,0.490
map_data[127],output,south,272,met2,1266.610,0.245,0.140,0.490
map_data[126],output,south,273,met2,1268.450,0.245,0.140,0.490
map_data[125],output,south,274,met2,1270.290,0.245,0.140,0.490
map_data[124],output,south,275,met2,1272.130,0.245,0.140,0.490
map_data[123],output,south,276,met2,1273.970,0.245,0.140,0.490
map_data[122],output,south,277,met2,1275.810,0.245,0.140,0.490
map_data[121],output,south,278,met2,1277.650,0.245,0.140,0.490
map_data[120],output,south,279,met2,1279.490,0.245,0.140,0.490
map_data[119],output,south,280,met2,1281.330,0.245,0.140,0.490
map_data[118],output,south,281,met2,1283.170,0.245,0.140,0.490
map_data[117],output,south,282,met2,1285.010,0.245,0.140,0.490
map_data[116],output,south,283,met2,1286.390,0.245,0.140,0.490
map_data[115],output,south,284,met2,1288.230,0.245,0.140,0.490
map_data[114],output,south,285,met2,1290.070,0.245,0.140,0.490
map_data[113],output,south,286,met2,1291.910,0.245,0.140,0.490
map_data[112],output,south,287,met2,1293.750,0.245,0.140,0.490
map_data[111],output,south,288,met2,1295.590,0.245,0.140,0.490
map_data[110],output,south,289,met2,1297.430,0.245,0.140,0.490
map_data[109],output,south,290,met2,1299.270,0.245,0.140,0.490
map_data[108],output,south,291,met2,1301.110,0.245,0.140,0.490
map_data[107],output,south,292,met2,1302.950,0.245,0.140,0.490
map_data[106],output,south,293,met2,1304.790,0.245,0.140,0.490
map_data[105],output,south,294,met2,1306.630,0.245,0.140,0.490
map_data[104],output,south,295,met2,1308.470,0.245,0.140,0.490
map_data[103],output,south,296,met2,1310.310,0.245,0.140,0.490
map_data[102],output,south,297,met2,1312.150,0.245,0.140,0.490
map_data[101],output,south,298,met2,1313.990,0.245,0.140,0.490
map_data[100],output,south,299,met2,1315.830,0.245,0.140,0.490
map_data[99],output,south,300,met2,1317.670,0.245,0.140,0.490
map_data[98],output,south,301,met2,1319.510,0.245,0.140,0.490
map_data[97],output,south,302,met2,1321.350,0.245,0.140,0.490
map_data[96],output,south,303,met2,1323.190,0.245,0.140,0.490
map_data[95],output,south,304,met2,1325.030,0.245,0.140,0.490
map_data[94],output,south,305,met2,1326.410,0.245,0.140,0.490
map_data[93],output,south,306,met2,1328.250,0.245,0.140,0.490
map_data[92],output,south,307,met2,1330.090,0.245,0.140,0.490
map_data[91],output,south,308,met2,1331.930,0.245,0.140,0.490
map_data[90],output,south,309,met2,1333.770,0.245,0.140,0.490
map_data[89],output,south,310,met2,1335.610,0.245,0.140,0.490
map_data[88],output,south,311,met2,1337.450,0.245,0.140,0.490
map_data[87],output,south,312,met2,1339.290,0.245,0.140,0.490
map_data[86],output,south,313,met2,1341.130,0.245,0.140,0.490
map_data[85],output,south,314,met2,1342.970,0.245,0.140,0.490
map_data[84],output,south,315,met2,1344.810,0.245,0.140,0.490
map_data[83],output,south,316,met2,1346.650,0.245,0.140,0.490
map_data[82],output,south,317,met2,1348.490,0.245,0.140,0.490
map_data[81],output,south,318,met2,1350.330,0.245,0.140,0.490
map_data[80],output,south,319,met2,1352.170,0.245,0.140,0.490
map_data[79],output,south,320,met2,1354.010,0.245,0.140,0.490
map_data[78],output,south,321,met2,1355.850,0.245,0.140,0.490
map_data[77],output,south,322,met2,1357.690,0.245,0.140,0.490
map_data[76],output,south,323,met2,1359.530,0.245,0.140,0.490
map_data[75],output,south,324,met2,1361.370,0.245,0.140,0.490
map_data[74],output,south,325,met2,1363.210,0.245,0.140,0.490
map_data[73],output,south,326,met2,1364.590,0.245,0.140,0.490
map_data[72],output,south,327,met2,1366.430,0.245,0.140,0.490
map_data[71],output,south,328,met2,1368.270,0.245,0.140,0.490
map_data[70],output,south,329,met2,1370.110,0.245,0.140,0.490
map_data[69],output,south,330,met2,1371.950,0.245,0.140,0.490
map_data[68],output,south,331,met2,1373.790,0.245,0.140,0.490
map_data[67],output,south,332,met2,1375.630,0.245,0.140,0.490
map_data[66],output,south,333,met2,1377.470,0.245,0.140,0.490
map_data[65],output,south,334,met2,1379.310,0.245,0.140,0.490
map_data[64],output,south,335,met2,1381.150,0.245,0.140,0.490
map_data[63],output,south,336,met2,1382.990,0.245,0.140,0.490
map_data[62],output,south,337,met2,1384.830,0.245,0.140,0.490
map_data[61],output,south,338,met2,1386.670,0.245,0.140,0.490
map_data[60],output,south,339,met2,1388.510,0.245,0.140,0.490
map_data[59],output,south,340,met2,1390.350,0.245,0.140,0.490
map_data[58],output,south,341,met2,1392.190,0.245,0.140,0.490
map_data[57],output,south,342,met2,1394.030,0.245,0.140,0.490
map_data[56],output,south,343,met2,1395.870,0.245,0.140,0.490
map_data[55],output,south,344,met2,1397.710,0.245,0.140,0.490
map_data[54],output,south,345,met2,1399.550,0.245,0.140,0.490
map_data[53],output,south,346,met2,1401.390,0.245,0.140,0.490
map_data[52],output,south,347,met2,1403.230,0.245,0.140,0.490
map_data[51],output,south,348,met2,1404.610,0.245,0.140,0.490
map_data[50],output,south,349,met2,1406.450,0.245,0.140,0.490
map_data[49],output,south,350,met2,1408.290,0.245,0.140,0.490
map_data[48],output,south,351,met2,1410.130,0.245,0.140,0.490
map_data[47],output,south,352,met2,1411.970,0.245,0.140,0.490
map_data[46],output,south,353,met2,1413.810,0.245,0.140,0.490
map_data[45],output,south,354,met2,1415.650,0.245,0.140,0.490
map_data[44],output,south,355,met2,1417.490,0.245,0.140,0.490
map_data[43],output,south,356,met2,1419.330,0.245,0.140,0.490
map_data[42],output,south,357,met2,1421.170,0.245,0.140,0.490
map_data[41],output,south,358,met2,1423.010,0.245,0.140,0.490
map_data[40],output,south,359,met2,1424.850,0.245,0.140,0.490
map_data[39],output,south,360,met2,1426.690,0.245,0.140,0.490
map_data[38],output,south,361,met2,1428.530,0.245,0.140,0.490
map_data[37],output,south,362,met2,1430.370,0.245,0.140,0.490
map_data[36],output,south,363,met2,1432.210,0.245,0.140,0.490
map_data[35],output,south,364,met2,1434.050,0.245,0.140,0.490
map_data[34],output,south,365,met2,1435.890,0.245,0.140,0.490
map_data[33],output,south,366,met2,1437.730,0.245,0.140,0.490
map_data[32],output,south,367,met2,1439.570,0.245,0.140,0.490
map_data[31],output,south,368,met2,1441.410,0.245,0.140,0.490
map_data[30],output,south,369,met2,1443.250,0.245,0.140,0.490
map_data[29],output,south,370,met2,1444.630,0.245,0.140,0.490
map_data[28],output,south,371,met2,1446.470,0.245,0.140,0.490
map_data[27],output,south,372,met2,1448.310,0.245,0.140,0.490
map_data[26],output,south,373,met2,1450.150,0.245,0.140,0.490
map_data[25],output,south,374,met2,1451.990,0.245,0.140,0.490
map_data[24],output,south,375,met2,1453.830,0.245,0.140,0.490
map_data[23],output,south,376,met2,1455.670,0.245,0.140,0.490
map_data[22],output,south,377,met2,1457.510,0.245,0.140,0.490
map_data[21],output,south,378,met2,1459.350,0.245,0.140,0.490
map_data[20],output,south,379,met2,1461.190,0.245,0.140,0.490
map_data[19],output,south,380,met2,1463.030,0.245,0.140,0.490
map_data[18],output,south,381,met2,1464.870,0.245,0.140,0.490
map_data[17],output,south,382,met2,1466.710,0.245,0.140,0.490
map_data[16],output,south,383,met2,1468.550,0.245,0.140,0.490
map_data[15],output,south,384,met2,1470.390,0.245,0.140,0.490
map_data[14],output,south,385,met2,1472.230,0.245,0.140,0.490
map_data[13],output,south,386,met2,1474.070,0.245,0.140,0.490
map_data[12],output,south,387,met2,1475.910,0.245,0.140,0.490
map_data[11],output,south,388,met2,1477.750,0.245,0.140,0.490
map_data[10],output,south,389,met2,1479.590,0.245,0.140,0.490
map_data[9],output,south,390,met2,1481.430,0.245,0.140,0.490
map_data[8],output,south,391,met2,1482.810,0.245,0.140,0.490
map_data[7],output,south,392,met2,1484.650,0.245,0.140,0.490
map_data[6],output,south,393,met2,1486.490,0.245,0.140,0.490
map_data[5],output,south,394,met2,1488.330,0.245,0.140,0.490
map_data[4],output,south,395,met2,1490.170,0.245,0.140,0.490
map_data[3],output,south,396,met2,1492.010,0.245,0.140,0.490
map_data[2],output,south,397,met2,1493.850,0.245,0.140,0.490
map_data[1],output,south,398,met2,1495.690,0.245,0.140,0.490
map_data[0],output,south,399,met2,1497.530,0.245,0.140,0.490
frame_req,input,south,400,met2,1499.370,0.245,0.140,0.490
irq,output,south,401,met2,1501.210,0.245,0.140,0.490
scan_en,input,south,402,met2,1503.050,0.245,0.140,0.490
test_mode,input,south,403,met2,1504.890,0.245,0.140,0.490
scan_in[0],input,south,404,met2,1506.730,0.245,0.140,0.490
scan_out[0],output,south,405,met2,1508.570,0.245,0.140,0.490
scan_in[1],input,south,406,met2,1510.410,0.245,0.140,0.490
scan_out[1],output,south,407,met2,1512.250,0.245,0.140,0.490
scan_in[2],input,south,408,met2,1514.090,0.245,0.140,0.490
scan_out[2],output,south,409,met2,1515.930,0.245,0.140,0.490
scan_in[3],input,south,410,met2,1517.770,0.245,0.140,0.490
scan_out[3],output,south,411,met2,1519.610,0.245,0.140,0.490
scan_in[4],input,south,412,met2,1521.450,0.245,0.140,0.490
scan_out[4],output,south,413,met2,1522.830,0.245,0.140,0.490
scan_in[5],input,south,414,met2,1524.670,0.245,0.140,0.490
scan_out[5],output,south,415,met2,1526.510,0.245,0.140,0.490
scan_in[6],input,south,416,met2,1528.350,0.245,0.140,0.490
scan_out[6],output,south,417,met2,1530.190,0.245,0.140,0.490
scan_in[7],input,south,418,met2,1532.030,0.245,0.140,0.490
scan_out[7],output,south,419,met2,1533.870,0.245,0.140,0.490
scan_in[8],input,south,420,met2,1535.710,0.245,0.140,0.490
scan_out[8],output,south,421,met2,1537.550,0.245,0.140,0.490
scan_in[9],input,south,422,met2,1539.390,0.245,0.140,0.490
scan_out[9],output,south,423,met2,1541.230,0.245,0.140,0.490

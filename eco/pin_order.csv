# Vehicle-motion pin order of the ECO revision, west to east along the south edge
#
# eco/eco.tcl places these pins on the south edge over the southeast pocket, east of the banks there,
# at a pitch of four Metal4 tracks (1.92 um), centred on the pocket. On the 2,766.72 x 1,852.20 um die
# they run from x = 2,584.32 um (vm_valid) to x = 2,709.12 um (vm_data[63]), centres, at y = 0.
# Release 1.0 spread them over x = 1,393.92 to 2,756.16 um at a pitch of 20.96 um.
# A new order is a change of this table alone.
port,layer
vm_valid,Metal4
vm_ready,Metal4
vm_data[0],Metal4
vm_data[1],Metal4
vm_data[2],Metal4
vm_data[3],Metal4
vm_data[4],Metal4
vm_data[5],Metal4
vm_data[6],Metal4
vm_data[7],Metal4
vm_data[8],Metal4
vm_data[9],Metal4
vm_data[10],Metal4
vm_data[11],Metal4
vm_data[12],Metal4
vm_data[13],Metal4
vm_data[14],Metal4
vm_data[15],Metal4
vm_data[16],Metal4
vm_data[17],Metal4
vm_data[18],Metal4
vm_data[19],Metal4
vm_data[20],Metal4
vm_data[21],Metal4
vm_data[22],Metal4
vm_data[23],Metal4
vm_data[24],Metal4
vm_data[25],Metal4
vm_data[26],Metal4
vm_data[27],Metal4
vm_data[28],Metal4
vm_data[29],Metal4
vm_data[30],Metal4
vm_data[31],Metal4
vm_data[32],Metal4
vm_data[33],Metal4
vm_data[34],Metal4
vm_data[35],Metal4
vm_data[36],Metal4
vm_data[37],Metal4
vm_data[38],Metal4
vm_data[39],Metal4
vm_data[40],Metal4
vm_data[41],Metal4
vm_data[42],Metal4
vm_data[43],Metal4
vm_data[44],Metal4
vm_data[45],Metal4
vm_data[46],Metal4
vm_data[47],Metal4
vm_data[48],Metal4
vm_data[49],Metal4
vm_data[50],Metal4
vm_data[51],Metal4
vm_data[52],Metal4
vm_data[53],Metal4
vm_data[54],Metal4
vm_data[55],Metal4
vm_data[56],Metal4
vm_data[57],Metal4
vm_data[58],Metal4
vm_data[59],Metal4
vm_data[60],Metal4
vm_data[61],Metal4
vm_data[62],Metal4
vm_data[63],Metal4

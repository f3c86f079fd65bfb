# Release 1.4: spare cells that build ERROR_ADDR
#
# spare <cell> <function> <pin>=<signal> ...   a spare cell of release 1.3 put to use
# pin <instance>/<pin> <signal>                 a pin of the start that moves to another net
#
# Signals: tie (the group's own tie net), open (no net), net:NAME (a net of
# the start), new:NAME (a net that the change makes), qn:REGISTER (the net on
# the register's QN pin), true:REGISTER (the output of an inverter driven by
# the register's QN net), clock:CLOCK (a leaf net of the clock's ungated
# tree). A used cell names every input and takes no constant from a tie
# net: where a gate serves as a smaller one (OAI21 and NAND2 as a NAND2 or an
# inverter, AO22 as an OR), its spare inputs join a used one. Every pin of a
# free cell stays on its group's tie net.

# Drivers for the long nets: the sticky bit and the packet's live bit fan
# out to groups tens of microns away, and four address bits come from weak
# inverters far from their flip-flops, so a spare BUFx4 near each source
# keeps the slew within its limit.
spare spare_g00_buf drive:sticky_n A=qn:u_ring.sticky_error Y=new:eco14_net_sticky_n
spare spare_g01_buf drive:live A=net:eco13_net_id_live Y=new:eco14_net_live
spare spare_g48_buf drive:address[1] A=true:u_ring.in_data[33] Y=new:eco14_net_address_1
spare spare_g03_buf drive:address[4] A=true:u_ring.in_data[36] Y=new:eco14_net_address_4
spare spare_g12_buf drive:address[5] A=true:u_ring.in_data[37] Y=new:eco14_net_address_5
spare spare_g34_buf drive:address[7] A=true:u_ring.in_data[39] Y=new:eco14_net_address_7

# select of a read of ERROR_ADDR: a read packet for this copy at 0x03 while
# the sticky error bit is set
spare spare_g03_nand0 decode:read_packet_n A=net:eco13_net_id_zero_0 B=net:eco13_net_id_zero_1 Y=new:eco14_net_read_packet_n
spare spare_g03_nand1 decode:live_high_n A=new:eco14_net_live B=net:eco11_net_addr_high_zero Y=new:eco14_net_live_high_n
spare spare_g03_oai decode:bits_3_2_n A1=qn:u_ring.in_data[35] A2=qn:u_ring.in_data[35] B=qn:u_ring.in_data[34] Y=new:eco14_net_bits_3_2_n
spare spare_g03_nor0 decode:read_high A=new:eco14_net_read_packet_n B=new:eco14_net_live_high_n Y=new:eco14_net_read_high
spare spare_g01_oai decode:bits_1_0_n A1=true:u_ring.in_data[33] A2=true:u_ring.in_data[33] B=true:u_ring.in_data[32] Y=new:eco14_net_bits_1_0_n
spare spare_g01_nor0 decode:sticky_low A=new:eco14_net_bits_3_2_n B=new:eco14_net_sticky_n Y=new:eco14_net_sticky_low
spare spare_g01_nand0 decode:select_n A=new:eco14_net_read_high B=new:eco14_net_sticky_low Y=new:eco14_net_select_n
spare spare_g01_nor1 decode:select A=new:eco14_net_select_n B=new:eco14_net_bits_1_0_n Y=new:eco14_net_select

# address register, loaded while the sticky error bit is clear: SE picks SI
# (the address) and D holds the bit through the inverter
spare spare_g26_ff0 error_addr[0] CLK=clock:ring_clk SE=new:eco14_net_sticky_n SI=true:u_ring.in_data[32] D=new:eco14_net_error_addr_0 QN=new:eco14_net_error_addr_n_0
spare spare_g26_inv0 error_addr[0]:hold A=new:eco14_net_error_addr_n_0 Y=new:eco14_net_error_addr_0
spare spare_g23_ff0 error_addr[1] CLK=clock:ring_clk SE=new:eco14_net_sticky_n SI=new:eco14_net_address_1 D=new:eco14_net_error_addr_1 QN=new:eco14_net_error_addr_n_1
spare spare_g23_inv0 error_addr[1]:hold A=new:eco14_net_error_addr_n_1 Y=new:eco14_net_error_addr_1
spare spare_g26_ff1 error_addr[2] CLK=clock:ring_clk SE=new:eco14_net_sticky_n SI=true:u_ring.in_data[34] D=new:eco14_net_error_addr_2 QN=new:eco14_net_error_addr_n_2
spare spare_g26_inv1 error_addr[2]:hold A=new:eco14_net_error_addr_n_2 Y=new:eco14_net_error_addr_2
spare spare_g01_ff0 error_addr[3] CLK=clock:ring_clk SE=new:eco14_net_sticky_n SI=true:u_ring.in_data[35] D=new:eco14_net_error_addr_3 QN=new:eco14_net_error_addr_n_3
spare spare_g01_inv0 error_addr[3]:hold A=new:eco14_net_error_addr_n_3 Y=new:eco14_net_error_addr_3
spare spare_g40_ff0 error_addr[4] CLK=clock:ring_clk SE=new:eco14_net_sticky_n SI=new:eco14_net_address_4 D=new:eco14_net_error_addr_4 QN=new:eco14_net_error_addr_n_4
spare spare_g40_inv0 error_addr[4]:hold A=new:eco14_net_error_addr_n_4 Y=new:eco14_net_error_addr_4
spare spare_g01_ff1 error_addr[5] CLK=clock:ring_clk SE=new:eco14_net_sticky_n SI=new:eco14_net_address_5 D=new:eco14_net_error_addr_5 QN=new:eco14_net_error_addr_n_5
spare spare_g01_inv1 error_addr[5]:hold A=new:eco14_net_error_addr_n_5 Y=new:eco14_net_error_addr_5
spare spare_g40_ff1 error_addr[6] CLK=clock:ring_clk SE=new:eco14_net_sticky_n SI=true:u_ring.in_data[38] D=new:eco14_net_error_addr_6 QN=new:eco14_net_error_addr_n_6
spare spare_g40_inv1 error_addr[6]:hold A=new:eco14_net_error_addr_n_6 Y=new:eco14_net_error_addr_6
spare spare_g23_ff1 error_addr[7] CLK=clock:ring_clk SE=new:eco14_net_sticky_n SI=new:eco14_net_address_7 D=new:eco14_net_error_addr_7 QN=new:eco14_net_error_addr_n_7
spare spare_g23_inv1 error_addr[7]:hold A=new:eco14_net_error_addr_n_7 Y=new:eco14_net_error_addr_7

# read data: each bit of the forwarded packet's data takes the address bit
# under the select, beside release 1.3's select of ID
spare spare_g26_mux read_data[0] A1=net:eco13_net_read_0 A2=net:eco13_net_read_0 B1=new:eco14_net_select B2=new:eco14_net_error_addr_0 Y=new:eco14_net_data_0
spare spare_g23_mux read_data[1] A1=net:eco13_net_read_1 A2=net:eco13_net_read_1 B1=new:eco14_net_select B2=new:eco14_net_error_addr_1 Y=new:eco14_net_data_1
spare spare_g26_aoi read_data[2]:low A1=new:eco14_net_select A2=new:eco14_net_error_addr_2 B=net:eco13_net_read_2 Y=new:eco14_net_data_n_2
spare spare_g26_nand0 read_data[2] A=new:eco14_net_data_n_2 B=new:eco14_net_data_n_2 Y=new:eco14_net_data_2
spare spare_g01_mux read_data[3] A1=net:eco13_net_read_3 A2=net:eco13_net_read_3 B1=new:eco14_net_select B2=new:eco14_net_error_addr_3 Y=new:eco14_net_data_3
spare spare_g40_mux read_data[4] A1=net:eco13_net_read_4 A2=net:eco13_net_read_4 B1=new:eco14_net_select B2=new:eco14_net_error_addr_4 Y=new:eco14_net_data_4
spare spare_g01_aoi read_data[5]:low A1=new:eco14_net_select A2=new:eco14_net_error_addr_5 B=net:eco13_net_read_5 Y=new:eco14_net_data_n_5
spare spare_g01_nand1 read_data[5] A=new:eco14_net_data_n_5 B=new:eco14_net_data_n_5 Y=new:eco14_net_data_5
spare spare_g40_aoi read_data[6]:low A1=new:eco14_net_select A2=new:eco14_net_error_addr_6 B=net:eco13_net_read_6 Y=new:eco14_net_data_n_6
spare spare_g40_nand0 read_data[6] A=new:eco14_net_data_n_6 B=new:eco14_net_data_n_6 Y=new:eco14_net_data_6
spare spare_g23_aoi read_data[7]:low A1=new:eco14_net_select A2=new:eco14_net_error_addr_7 B=net:eco13_net_read_7 Y=new:eco14_net_data_n_7
spare spare_g23_nand0 read_data[7] A=new:eco14_net_data_n_7 B=new:eco14_net_data_n_7 Y=new:eco14_net_data_7

# Release 1.3's read of ID takes the packet's live bit from the new buffer,
# so that the weak gate that makes it drives one short net.
pin eco13_id_read/D new:eco14_net_live

# the forwarded packet's data bits 7:0 take the new selects
pin u_ring.out_data_q[0]/D new:eco14_net_data_0
pin u_ring.out_data_q[1]/D new:eco14_net_data_1
pin u_ring.out_data_q[2]/D new:eco14_net_data_2
pin u_ring.out_data_q[3]/D new:eco14_net_data_3
pin u_ring.out_data_q[4]/D new:eco14_net_data_4
pin u_ring.out_data_q[5]/D new:eco14_net_data_5
pin u_ring.out_data_q[6]/D new:eco14_net_data_6
pin u_ring.out_data_q[7]/D new:eco14_net_data_7

# revision 0x13 to 0x14: bits 0 and 1 move to their tie-low cells, bit 2 to
# its tie-high cell
pin u_ring.u_revision.g_bit[0].u_high/H open
pin u_ring.u_revision.g_bit[0].u_low/L net:u_ring.revision[0]
pin u_ring.u_revision.g_bit[1].u_high/H open
pin u_ring.u_revision.g_bit[1].u_low/L net:u_ring.revision[1]
pin u_ring.u_revision.g_bit[2].u_low/L open
pin u_ring.u_revision.g_bit[2].u_high/H net:u_ring.revision[2]

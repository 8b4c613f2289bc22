Spare count of the bridge time-out, mapped onto the spare mix alone
Written by eco/timeout_plan.py from release 1.1's final netlist and spare list

function   needed   masters that serve                 west band always-on
NAND2           3   NAND2x1_ASAP7_75t_L                       12        20
NOR2           12   NOR2x1_ASAP7_75t_L                        12        20
INV             6   INVx2_ASAP7_75t_L                         12        20
OA21            4   OA21x2_ASAP7_75t_L                         6        10
AO21            9   AO21x1_ASAP7_75t_L AO22x1_ASAP7_75t_L        12        20
DFF             6   DFFHQNx1_ASAP7_75t_L                       6        10

gates 34, flip-flops 6
Flip-flops must sit in the west band, which fabric_clk's leaves reach; gates may come from any always-on island.
short: none

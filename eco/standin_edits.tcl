# A stand-in for the real patch, in the form its generated list will take.
# It reads three registers of the neighbour fetch and drives two new
# registers only, so the function at the ports is unchanged.
use_cluster spare_context0

new_net eco_standin_x
new_net eco_standin_y
new_net eco_standin_q0
new_net eco_standin_q1

new_gate eco_standin_xor XOR2xp5_ASAP7_75t_L {
  A {g_context[0].u_context.u_neighbor_fetch.row_credits[6]$_SDFF_PP0_/QN}
  B {g_context[0].u_context.u_neighbor_fetch.row_credits[5]$_SDFF_PP0_/QN}
  Y eco_standin_x
}
new_gate eco_standin_and AND2x2_ASAP7_75t_L {
  A eco_standin_x
  B {g_context[0].u_context.u_neighbor_fetch.released_row$_SDFF_PP0_/QN}
  Y eco_standin_y
}

new_register eco_standin_reg0 DFFHQNx1_ASAP7_75t_L {D eco_standin_x QN eco_standin_q0} \
  {g_context[0].u_context.u_neighbor_fetch.row_credits[6]$_SDFF_PP0_}
new_register eco_standin_reg1 DFFHQNx1_ASAP7_75t_L {D eco_standin_y QN eco_standin_q1} \
  {g_context[0].u_context.u_neighbor_fetch.row_credits[6]$_SDFF_PP0_}

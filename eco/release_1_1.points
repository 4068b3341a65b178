# ports of refusal_patch and where they meet release 1.0's top: a net for
# an input, the pins that the new net takes over for the output
write                   net12664
address_3               lane_request_offset[3]
address_4               lane_request_offset[4]
address_8_9_low         u_register_bridge/_0134_
address_10_n            u_register_bridge/_0156_
address_11              u_register_bridge/address[11]
address_11_n            u_register_bridge/_0157_
address_11_n_accepted   u_register_bridge/_0538_/B1 u_register_bridge/_0542_/C

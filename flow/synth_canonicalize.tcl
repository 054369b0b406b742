# TONE MAPPER REGISTERS
# Keep the RTL encoding of m1_class and one register per store word. Yosys would otherwise recode m1_class
# one-hot and pack the 26 store words into two 128-bit words, and in both cases some bits keep a name that
# the RTL gives to a different register, so the comparison with the RTL cannot pair them.
setattr -set fsm_encoding {"none"} mapper*/w:m1_class
memory_collect mapper*
memory_map mapper*

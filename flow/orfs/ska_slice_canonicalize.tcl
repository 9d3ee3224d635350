# Register arrays become registers here, one per word, under the array's name
# and the word's index. Mapped later, ports merged into wide ports give one
# register to a group of words (u_ift.wb_buffer[0] held words 0 and 1), and
# the registers then no longer carry the RTL's word names.
memory_collect
memory_map

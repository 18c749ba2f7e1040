# the memory passes in synth merge the words of a small array into one wide word and fold read
# registers into the array, which renames their flops
yosys proc -norom
memory_collect
memory_map

# reads past the last word of an array that is not a power of two deep are x
setundef -undriven -undef {w:$memory*$rdmux*}

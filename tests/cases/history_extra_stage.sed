# History with one more read stage
/\/\/ Select within each block/i\
    logic [63:0] read_late;\

s/^\( *\)read_data <= \(block_data\[.*\]\);/\1read_late <= \2;\
\1read_data <= read_late;/

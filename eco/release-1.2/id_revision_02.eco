# ID register revision 0x01 to 0x02. The ID reads 0x53484102: read data bit 0 at offset 0x000 falls to 0 and
# bit 1 rises to 1. _12388_ is high for every read address but 0x000 (read_address != 0), and it is the last
# input of the AND5 whose inverse is read data bit 0, so that AND5 is low wherever _12388_ is low.

group read data bit 0 is low at offset 0x000: XOR(_12442_, _12388_) equals NOT _12442_ AND _12388_, since _12442_ implies _12388_
spare_7_xor2  A  spare_7_tie_low  _12442_
spare_7_xor2  B  spare_7_tie_low  _12388_
spare_7_xor2  Y  -                _12443_
_24691_       Y  _12443_          -

group read data bit 1 is high at offset 0x000: NAND(_12450_, _12388_) adds the ID's select to NOT _12450_
spare_7_nand2  A  spare_7_tie_low  _12450_
spare_7_nand2  B  spare_7_tie_low  _12388_
spare_7_nand2  Y  -                _12451_
_24699_        Y  _12451_          -

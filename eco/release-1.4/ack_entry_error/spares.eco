# The acknowledge past the tracker as error 5, and the ID's revision 0x03, wired from spare clusters 2 and 8 on
# release 1.3's top. The response error that the counters see (net _13390_ holds its inverse) now also covers an
# acknowledge of the current epoch for entry 28 to 31, and its new inverse takes all four loads of _13390_: the error
# count, the error log's mux selects and, through them, bit 0 of the code. The code's bits 2 and 1 keep the old
# response error, since code 5 sets them as the old one does. Flit bit 1 was taken from the GrantAck decode, which
# only held while every response error was a GrantAck or a reserved opcode, and now comes from the opcode's bit.

net eco_entry_high_n
net eco_untracked
net eco_taken_untracked_n
net eco_response_error
net eco_response_error_n
net eco_error_code_2
net eco_error_code_1
net eco_response_opcode_1
net eco_ack_counted

group entry 28 to 31: entry bits 4, 3 and 2 (route bits 6, 5 and 4) all set
spare_8_nand2  A   spare_8_tie_low  _09515_
spare_8_nand2  B   spare_8_tie_low  _09576_
spare_8_nand2  Y   -                eco_entry_high_n
spare_8_nor2   A   spare_8_tie_low  eco_entry_high_n
spare_8_nor2   B   spare_8_tie_low  _03940_
spare_8_nor2   Y   -                eco_untracked

group response error: the old one, or a response taken with the current epoch, not a GrantAck, past the tracker
spare_2_nand2  A   spare_2_tie_low  _09523_
spare_2_nand2  B   spare_2_tie_low  eco_untracked
spare_2_nand2  Y   -                eco_taken_untracked_n
spare_2_oai21  A1  spare_2_tie_low  _09513_
spare_2_oai21  A2  spare_2_tie_low  eco_taken_untracked_n
spare_2_oai21  B   spare_2_tie_low  _13390_
spare_2_oai21  Y   -                eco_response_error
spare_2_inv    A   spare_2_tie_low  eco_response_error
spare_2_inv    Y   -                eco_response_error_n
_25656_        CI  _13390_          eco_response_error_n
_25660_        B   _13390_          eco_response_error_n
_25663_        A   _13390_          eco_response_error_n
_25665_        B2  _13390_          eco_response_error_n

group error code bit 2 from the old response error: no request error and no old response error
spare_2_ao22   A1  spare_2_tie_low  _13389_
spare_2_ao22   A2  spare_2_tie_low  _13390_
spare_2_ao22   Y   -                eco_error_code_2
u_counters.error_code\[2\]$_DFF_P_  D  _13396_  eco_error_code_2

group error code bit 1 from the old response error: an old response error and no request error
spare_2_nor2   A   spare_2_tie_low  _13390_
spare_2_nor2   B   spare_2_tie_low  _13398_
spare_2_nor2   Y   -                eco_error_code_1
u_counters.error_code\[1\]$_DFF_P_  D  _13406_  eco_error_code_1

group error flit bit 1 from the opcode's bit 1
spare_8_inv    A   spare_8_tie_low  _00464_
spare_8_inv    Y   -                eco_response_opcode_1
_25665_        B1  _09613_          eco_response_opcode_1

group ACKS: the acknowledge event leaves out entries past the tracker
spare_2_aoi21  A1  spare_2_tie_low  _09523_
spare_2_aoi21  A2  spare_2_tie_low  eco_untracked
spare_2_aoi21  B   spare_2_tie_low  _09513_
spare_2_aoi21  Y   -                eco_ack_counted
_32093_        A   _09613_          eco_ack_counted

group ID revision 0x03: read data bit 0 is high at offset 0x000, as AOI21 with its B input left tied low gives NAND(_11976_, _11924_), and _11924_ is low for offset 0x000 alone
spare_8_aoi21  A1  spare_8_tie_low  _11976_
spare_8_aoi21  A2  spare_8_tie_low  _11924_
spare_8_aoi21  Y   -                _11977_
_24244_        Y   _11977_          -

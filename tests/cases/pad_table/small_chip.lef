# Sizes of the masters of the small written chip of tests/test_pad_table.py. The pad cells, corner, filler and bond
# pad have the sizes of the IHP SG13G2 pad library and bond pad; the core site is 10 um square, so that a few rows
# cover the small core. sg13g2_IOPadFoo is a pad cell master that the bond pad tables do not know.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

PROPERTYDEFINITIONS
  MACRO CaseType STRING ;
END PROPERTYDEFINITIONS

SITE CoreSite
  CLASS CORE ;
  SIZE 10 BY 10 ;
END CoreSite

SITE sg13g2_ioSite
  CLASS PAD ;
  SIZE 1.00 BY 180.00 ;
END sg13g2_ioSite

MACRO bondpad_70x70
  CLASS COVER ;
  ORIGIN 0 0 ;
  SIZE 70.0 BY 70.0 ;
  SITE sg13g2_ioSite ;
  PIN pad
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0 0 70.0 70.0 ;
    END
  END pad
END bondpad_70x70

MACRO sg13g2_IOPadIn
  CLASS PAD INPUT ;
  SIZE 80.000 BY 180.000 ;
END sg13g2_IOPadIn

MACRO sg13g2_IOPadOut4mA
  CLASS PAD OUTPUT ;
  SIZE 80.000 BY 180.000 ;
END sg13g2_IOPadOut4mA

MACRO sg13g2_IOPadOut16mA
  CLASS PAD OUTPUT ;
  SIZE 80.000 BY 180.000 ;
END sg13g2_IOPadOut16mA

MACRO sg13g2_IOPadVdd
  CLASS PAD POWER ;
  SIZE 80.000 BY 180.000 ;
END sg13g2_IOPadVdd

MACRO sg13g2_IOPadVss
  CLASS PAD POWER ;
  SIZE 80.000 BY 180.000 ;
END sg13g2_IOPadVss

MACRO sg13g2_IOPadIOVdd
  CLASS PAD POWER ;
  SIZE 80.000 BY 180.000 ;
END sg13g2_IOPadIOVdd

MACRO sg13g2_IOPadIOVss
  CLASS PAD POWER ;
  SIZE 80.000 BY 180.000 ;
END sg13g2_IOPadIOVss

MACRO sg13g2_IOPadFoo
  CLASS PAD ;
  SIZE 80.000 BY 180.000 ;
END sg13g2_IOPadFoo

MACRO sg13g2_Corner
  CLASS PAD SPACER ;
  SIZE 180.000 BY 180.000 ;
END sg13g2_Corner

MACRO sg13g2_Filler1000
  CLASS PAD SPACER ;
  SIZE 5.000 BY 180.000 ;
END sg13g2_Filler1000

MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
  SITE CoreSite ;
END sg13g2_inv_1

END LIBRARY

0e20c274513b7ff584e37485fcd929aebcbe4f23f212728f04e6b318598d7300  tgc_engine final database of run S13 (release 1.3), DEF as scripts/db_fingerprint.tcl writes it

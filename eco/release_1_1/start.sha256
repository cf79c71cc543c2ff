c0fb7c25a15e3e45312897bc08c3681064ec6c3284e38ad2b88231fac3c9dfc3  build/sense_dob/orfs/results/ihp-sg13g2/sense_dob/base/6_final.odb
163891e03c439c9250fce5103cbe2adbdc142cd958d16cd2f10ab844e29ed045  build/sense_dob/final/sense_dob.def
ecc43b228570157e3fc08c1f8829a494fcdcc73d272cab8cecebf162012540b8  build/sense_dob/final/sense_dob.v

755796b5c2937129fe3c311fc69f8b831d10d05144b7fc0655db9be3865e9e16  build/sense_dob/r15/final/sense_dob.def
c8037834adec26b9bf2202e1186d43f6649fcacb27a1f4c3aa70fc9c1ff1a47f  build/sense_dob/r15/final/sense_dob.v
30a22cb95925466c9abf848c05ff165d2eb19206db42dd33d150b3507b9d6d81  build/sense_dob/orfs/results/ihp-sg13g2/sense_dob/r15/6_final.odb

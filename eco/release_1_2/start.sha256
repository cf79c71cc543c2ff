2dd120528b4830bdf453f39b10454ffdacf0ca495191e3f9a500457f0a93f55b  build/sense_dob/eco/final/sense_dob.def
115381279f5146c3b341b16b43be06b2a9cfc0f4844e40156cf37aca123909bb  build/sense_dob/eco/final/sense_dob.v
dbeed6933fc854986eed7c1c88d799a8f70f47b2a3fa8f173d53f183e0838750  build/sense_dob/orfs/results/ihp-sg13g2/sense_dob/eco/6_final.odb

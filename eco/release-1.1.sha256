29086f0ae79696f281d7ab53ba0b2e3d8cff7183200d4c9d5c664629a07ebc9e  6_final.odb

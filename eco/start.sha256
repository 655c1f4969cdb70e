1ceb2505d6640627d78b0226514a1c4e539a81fcc8d34b75d3aef052a1a369a5  build/mdp_slice/6_final.def

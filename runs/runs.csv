Run,Level,Stage reached,WNS core_clk (ns),TNS core_clk (ns),Hold WNS (ns),GR overflow,DRC count,Cell area (um2),Record
synth_pair_depth,superlayer,synthesis,-,-,-,-,-,458428,synth_pair_depth.rst

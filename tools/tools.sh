# Synthesis, layout, simulation and equivalence tools that CI needs on PATH
FLOW_TOOLS=(gatesyn laypnr poppy eqcheck)

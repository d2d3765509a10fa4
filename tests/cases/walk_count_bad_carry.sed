# One carry cell of u_alloc.walk_count becomes AO21 in place of OA21
s/\bOA21x2_ASAP7_75t_R \\u_alloc\._4344_ /AO21x2_ASAP7_75t_R \\u_alloc._4344_ /

# one of the top's own cells moved by one site
s/^\(    - _07291_ NOR2x2_ASAP7_75t_R + PLACED ( \)36396 123660\( ) FN ;\)$/\136612 123660\2/

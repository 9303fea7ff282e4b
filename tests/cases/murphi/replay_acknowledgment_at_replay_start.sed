# expect: released frame selected for transmission
s/^\(  ACK_MOVES_LOADED_START *: \)true;/\1false;/

# expect: flit beyond the receiver's credits
s/^\(  BALANCE_OF_PENDING *: \)true;/\1false;/

# laypnr's tree builder spends skew on timing unless -max_skew bounds it
set tree_options {-max_skew 30}

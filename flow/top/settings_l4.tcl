# Top level layout settings of the four-lane derivative, over the common ones

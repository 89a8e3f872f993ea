// ============================================================================
// lane_exit.cpp : exit status for the lane testbench
// ============================================================================

#include <cstdio>
#include <unistd.h>

extern "C" void lane_exit(int code)
{
    std::fflush(stdout);
    std::fflush(stderr);
    _exit(code);
}

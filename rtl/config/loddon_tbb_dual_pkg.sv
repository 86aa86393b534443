// Build configuration of loddon_tbb_dual: two radix-2 butterflies. Each design's file list holds one such package.
package design_pkg; localparam int BUTTERFLIES = 2; endpackage
